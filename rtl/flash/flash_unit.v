// Flash unit
`default_nettype none

module flash_unit #(
    parameter        OPERATIONAL     = 0,
    parameter [16:0] TICK_CYCLES     = 17'd125_000,
    parameter [13:0] WAIT_TICKS      = 14'd10_000,
    parameter [11:0] BUSY_TICKS      = 12'd3_000,
    parameter [7:0]  PROGRAMN_CYCLES = 8'd125,
    parameter [7:0]  RETRY_CYCLES    = 8'd255,
    parameter [47:0] DEFAULT_MAC     = 48'h02_4C_31_54_46_00,
    parameter [31:0] DEFAULT_IP      = 32'hC0_A8_01_FE
) (
    input  wire        clk,
    input  wire        rst,

    // flash and boot registers
    input  wire        flash_valid,
    input  wire        flash_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [23:0] flash_address,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0] flash_write_data,
    output reg         flash_ready,
    output reg  [31:0] flash_read_data,
    output reg  [1:0]  flash_status,

    // table loading through the memory windows
    output reg         loader_bus_valid,
    output wire        loader_bus_write,
    output reg  [23:0] loader_bus_address,
    output reg  [31:0] loader_bus_write_data,
    input  wire        loader_bus_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] loader_bus_read_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [1:0]  loader_bus_status,
    input  wire        core_ready,

    // host port
    output reg         identity_valid,
    output reg  [47:0] mac_address,
    output reg  [31:0] ip_address,
    output reg  [15:0] config_count,
    input  wire        count_request,
    output reg         count_done,
    input  wire        host_request,
    input  wire [31:0] session_id,

    // flash pins, CCLK through USRMCLK
    output wire        flash_cs_n,
    output wire [3:0]  flash_dq_out,
    output wire [3:0]  flash_dq_oe,
    input  wire [3:0]  flash_dq_in,
    output reg         programn_n
);

    // Hold PROGRAMN high from configuration, before the host clock starts
    initial programn_n = 1'b1;

    // flash map
    localparam [23:0] SLOT_BASE     = 24'h400000;
    localparam [23:0] COPY_A_BASE   = 24'h800000;
    localparam [23:0] COPY_B_BASE   = 24'h900000;
    localparam [23:0] RECORD_BASE   = 24'hA00000;
    localparam [23:0] ATTEMPT_WORD  = 24'hA00100;
    localparam [23:0] CONFIRM_WORD  = 24'hA00200;
    localparam [23:0] COUNT_BASE_0  = 24'hA10000;
    localparam [23:0] COUNT_BASE_1  = 24'hA20000;
    localparam [23:0] FACTORY_BASE  = 24'hFE0000;

    // markers and magic words
    localparam [31:0] MARK_VERIFIED = 32'h5646_A9B9;
    localparam [31:0] MARK_ATTEMPT  = 32'h4154_BEAB;
    localparam [31:0] MARK_CONFIRM  = 32'h434E_BCB1;
    localparam [31:0] TABLE_MAGIC   = 32'h4C31_5454;
    localparam [31:0] FACTORY_MAGIC = 32'h4C31_464D;
    localparam [31:0] ERASED        = 32'hFFFF_FFFF;
    localparam [23:0] TABLE_MAX     = 24'h0FFF00;
    localparam [14:0] COUNT_WORDS   = 15'd16384;

    localparam [1:0] MARKER_ERASED  = 2'd0;
    localparam [1:0] MARKER_VALID   = 2'd1;
    localparam [1:0] MARKER_TORN    = 2'd2;
    localparam [1:0] MARKER_REVOKED = 2'd3;

    localparam [7:0] CODE_READ_PAGE    = 8'd1;
    localparam [7:0] CODE_PROGRAM_PAGE = 8'd2;
    localparam [7:0] CODE_ERASE_SECTOR = 8'd3;
    localparam [7:0] CODE_ERASE_RECORD = 8'd4;
    localparam [7:0] CODE_COMMIT       = 8'd5;
    localparam [7:0] CODE_BOOT         = 8'd6;
    localparam [7:0] CODE_CONFIRM      = 8'd7;
    localparam [7:0] CODE_LOAD_TABLES  = 8'd8;

    localparam [1:0] KIND_READ    = 2'd0;
    localparam [1:0] KIND_PROGRAM = 2'd1;
    localparam [1:0] KIND_ERASE   = 2'd2;
    localparam [1:0] KIND_POLL    = 2'd3;

    localparam [3:0] MODE_FACTORY = 4'd0;
    localparam [3:0] MODE_RECORD  = 4'd1;
    localparam [3:0] MODE_ATTEMPT = 4'd2;
    localparam [3:0] MODE_CONFIRM = 4'd3;
    localparam [3:0] MODE_HEADER  = 4'd4;
    localparam [3:0] MODE_COUNT   = 4'd5;
    localparam [3:0] MODE_BUFFER  = 4'd6;
    localparam [3:0] MODE_COMPARE = 4'd7;
    localparam [3:0] MODE_CRC     = 4'd8;
    localparam [3:0] MODE_LOAD    = 4'd9;

    localparam [2:0] SMALL_ZERO     = 3'd0;
    localparam [2:0] SMALL_VERIFIED = 3'd1;
    localparam [2:0] SMALL_ATTEMPT  = 3'd2;
    localparam [2:0] SMALL_CONFIRM  = 3'd3;
    localparam [2:0] SMALL_COUNT    = 3'd4;
    localparam [2:0] SMALL_RECORD   = 3'd5;

    localparam [1:0] STATUS_OK = 2'd0;
    localparam [1:0] STATUS_BAD_ADDRESS = 2'd3;

    // engine states
    localparam [5:0] E_RESET_POLL       = 6'd0;
    localparam [5:0] E_IDENTITY         = 6'd1;
    localparam [5:0] E_FACTORY_CHECK    = 6'd2;
    localparam [5:0] E_IDENTITY_DONE    = 6'd3;
    localparam [5:0] E_STARTUP_RECORD   = 6'd4;
    localparam [5:0] E_STARTUP_TABLES   = 6'd5;
    localparam [5:0] E_TABLES_DONE      = 6'd6;
    localparam [5:0] E_IDLE             = 6'd7;
    localparam [5:0] E_COUNT_DONE       = 6'd8;
    localparam [5:0] E_COMMAND          = 6'd9;
    localparam [5:0] E_ACCESS_DONE      = 6'd10;
    localparam [5:0] E_DONE             = 6'd11;
    localparam [5:0] E_ER_ERASE         = 6'd12;
    localparam [5:0] E_ER_CHECK         = 6'd13;
    localparam [5:0] E_COMMIT_CHECK     = 6'd14;
    localparam [5:0] E_COMMIT_MARK      = 6'd15;
    localparam [5:0] E_WRITE_END        = 6'd16;
    localparam [5:0] E_BOOT_CHECK       = 6'd17;
    localparam [5:0] E_SELECT           = 6'd18;
    localparam [5:0] E_PULSE_DELAY      = 6'd19;
    localparam [5:0] E_PULSE            = 6'd20;
    localparam [5:0] E_WAIT_ACCESS      = 6'd21;
    localparam [5:0] W_COMPARE          = 6'd22;
    localparam [5:0] W_END              = 6'd23;
    localparam [5:0] R_ATTEMPT          = 6'd24;
    localparam [5:0] R_CONFIRM          = 6'd25;
    localparam [5:0] C_SEARCH_INIT      = 6'd27;
    localparam [5:0] C_SEARCH_STEP      = 6'd28;
    localparam [5:0] C_SEARCH_RESULT    = 6'd29;
    localparam [5:0] C_SCAN_STEP        = 6'd30;
    localparam [5:0] C_SCAN_RESULT      = 6'd31;
    localparam [5:0] C_SECTOR_NEXT      = 6'd32;
    localparam [5:0] C_DECIDE           = 6'd33;
    localparam [5:0] C_PLACE            = 6'd34;
    localparam [5:0] C_WRITE            = 6'd35;
    localparam [5:0] C_WRITTEN          = 6'd36;
    localparam [5:0] C_END              = 6'd37;
    localparam [5:0] T_HEADER           = 6'd38;
    localparam [5:0] T_HEADER_CHECK     = 6'd39;
    localparam [5:0] T_BODY_CHECK       = 6'd40;
    localparam [5:0] T_CHOOSE           = 6'd41;
    localparam [5:0] T_LOAD_END         = 6'd42;
    localparam [5:0] R_BEGIN            = 6'd43;
    localparam [5:0] W_BEGIN            = 6'd44;
    localparam [5:0] C_BEGIN            = 6'd45;
    localparam [5:0] T_BEGIN            = 6'd46;
    localparam [5:0] E_BOOT             = 6'd47;
    localparam [5:0] E_ER_END           = 6'd48;
    localparam [5:0] E_BOOT_DECIDE      = 6'd49;
    localparam [5:0] E_PAGE_END         = 6'd50;
    localparam [5:0] R_END              = 6'd51;
    localparam [5:0] E_SETTLE           = 6'd52;
    localparam [5:0] E_WAIT_END         = 6'd53;
    localparam [5:0] C_SEARCH_HOLD      = 6'd54;
    localparam [5:0] C_SCAN_HOLD        = 6'd55;
    localparam [5:0] C_PLACE_HOLD       = 6'd56;

    // accesses the engine launches
    localparam [4:0] L_POLL          = 5'd0;
    localparam [4:0] L_FACTORY       = 5'd1;
    localparam [4:0] L_READ_PAGE     = 5'd2;
    localparam [4:0] L_ERASE_SECTOR  = 5'd3;
    localparam [4:0] L_COMMIT_CRC    = 5'd4;
    localparam [4:0] L_ERASE_RECORD  = 5'd5;
    localparam [4:0] L_PROGRAM       = 5'd6;
    localparam [4:0] L_COMPARE       = 5'd7;
    localparam [4:0] L_RECORD        = 5'd8;
    localparam [4:0] L_ATTEMPT       = 5'd9;
    localparam [4:0] L_CONFIRM       = 5'd10;
    localparam [4:0] L_SEARCH        = 5'd11;
    localparam [4:0] L_SCAN          = 5'd12;
    localparam [4:0] L_ERASE_CURRENT = 5'd13;
    localparam [4:0] L_ERASE_OTHER   = 5'd14;
    localparam [4:0] L_HEADER        = 5'd15;
    localparam [4:0] L_BODY          = 5'd16;
    localparam [4:0] L_LOAD          = 5'd17;

    // where the shared steps return to
    localparam [2:0]  WRITE_TO_C_WRITTEN          = 3'd0;
    localparam [2:0]  WRITE_TO_E_BOOT_CHECK       = 3'd1;
    localparam [2:0]  WRITE_TO_E_COMMIT_MARK      = 3'd2;
    localparam [2:0]  WRITE_TO_E_ER_ERASE         = 3'd3;
    localparam [2:0]  WRITE_TO_E_PAGE_END         = 3'd4;
    localparam [2:0]  WRITE_TO_E_WRITE_END        = 3'd5;
    localparam [1:0]  RECORD_TO_E_BOOT_DECIDE     = 2'd0;
    localparam [1:0]  RECORD_TO_E_DONE            = 2'd1;
    localparam [1:0]  RECORD_TO_E_ER_END          = 2'd2;
    localparam [1:0]  RECORD_TO_E_STARTUP_TABLES  = 2'd3;
    localparam [0:0]  COUNT_TO_E_COUNT_DONE       = 1'd0;
    localparam [0:0]  COUNT_TO_E_IDENTITY_DONE    = 1'd1;
    localparam [0:0]  TABLES_TO_E_DONE            = 1'd0;
    localparam [0:0]  TABLES_TO_E_TABLES_DONE     = 1'd1;

    // millisecond tick for the long waits
    reg [16:0] tick_count;
    reg        tick;
    always @(posedge clk) begin
        tick <= tick_count == 17'd0;
        if (rst || tick_count == 17'd0)
            tick_count <= TICK_CYCLES - 17'd1;
        else
            tick_count <= tick_count - 17'd1;
    end

    // QSPI controller and access sequences
    wire       op_idle, op_start, op_done;
    wire [2:0] op_kind;
    wire [7:0] op_byte, op_result;
    wire       flash_clock;

    reg        access_start;
    reg [1:0]  access_kind;
    reg [23:0] access_address;
    reg [23:0] access_length;
    wire       access_done, access_failed;
    wire       read_valid;
    wire [7:0] read_byte;
    reg        read_ready;
    reg        read_abort;
    wire [7:0] program_index;
    reg  [7:0] program_byte;

    flash_qspi qspi (
        .clk          (clk),
        .rst          (rst),
        .op_start     (op_start),
        .op_kind      (op_kind),
        .op_byte      (op_byte),
        .op_idle      (op_idle),
        .op_done      (op_done),
        .op_result    (op_result),
        .flash_clock  (flash_clock),
        .flash_cs_n   (flash_cs_n),
        .flash_dq_out (flash_dq_out),
        .flash_dq_oe  (flash_dq_oe),
        .flash_dq_in  (flash_dq_in)
    );

    flash_access #(
        .BUSY_TICKS (BUSY_TICKS)
    ) access (
        .clk            (clk),
        .rst            (rst),
        .tick           (tick),
        .access_start   (access_start),
        .access_kind    (access_kind),
        .access_address (access_address),
        .access_length  (access_length),
        .access_done    (access_done),
        .access_failed  (access_failed),
        .read_valid     (read_valid),
        .read_byte      (read_byte),
        .read_ready     (read_ready),
        .read_abort     (read_abort),
        .program_index  (program_index),
        .program_byte   (program_byte),
        .op_idle        (op_idle),
        .op_start       (op_start),
        .op_kind        (op_kind),
        .op_byte        (op_byte),
        .op_done        (op_done),
        .op_result      (op_result)
    );

    USRMCLK clock_pin (
        .USRMCLKI  (flash_clock),
        .USRMCLKTS (rst)
    );

    // Kept through a host-domain reset, so the reset neither advances the configuration
    // count again nor restarts the fallback wait after a host has reached the board, and a
    // table load that had not ended stays due.
    reg        tables_due;
    reg        table_failed;
    reg        wait_done;
    reg        wait_expired;
    initial begin
        identity_valid = 1'b0;
        mac_address    = DEFAULT_MAC;
        ip_address     = DEFAULT_IP;
        config_count   = 16'd0;
        tables_due     = OPERATIONAL != 0;
        table_failed   = 1'b0;
        wait_done      = 1'b0;
        wait_expired   = 1'b0;
    end

    reg         answer_pending;
    reg         answer_wait;
    reg         answer_stage;

    // Page buffer with one write and one read port, so it fits one EBR. A host read takes the
    // read port for a cycle and an engine write waits a cycle behind a host write. An engine
    // byte is ready five cycles after its index, or six behind a host read, and the access
    // sequencer waits at least six. Both ports are fed from registers. A read and a write of one word meet only when the host writes
    // FLASH_BUFFER during PROGRAM_PAGE, which the interface rules out, so the memory needs
    // no bypass logic.
    (* no_rw_check *)
    reg  [31:0] buffer [0:63];
    reg  [31:0] buffer_q;
    reg  [31:0] buffer_engine_word;
    reg         buffer_engine_served;
    reg         buffer_engine_write;
    reg         buffer_write_pending;
    reg  [5:0]  buffer_write_index;
    reg  [31:0] buffer_engine_data;
    wire [7:0]  source_index;
    wire        host_buffer = flash_valid && !flash_ready && !answer_pending && !answer_wait
                              && !answer_stage && flash_address[10:8] == 3'b100
                              && flash_address[1:0] == 2'b00;
    wire        host_buffer_write = host_buffer && flash_write;
    wire        host_buffer_read = host_buffer && !flash_write;

    reg         host_read_q, write_q;
    reg  [5:0]  read_index_q, write_index_q;
    reg  [31:0] write_data_q;
    always @(posedge clk) begin
        host_read_q   <= host_buffer_read;
        read_index_q  <= host_buffer_read ? flash_address[7:2] : source_index[7:2];
        write_q       <= host_buffer_write || buffer_write_pending;
        write_index_q <= host_buffer_write ? flash_address[7:2] : buffer_write_index;
        write_data_q  <= host_buffer_write ? flash_write_data : buffer_engine_data;
    end

    always @(posedge clk)
        if (write_q)
            buffer[write_index_q] <= write_data_q;

    always @(posedge clk)
        buffer_q <= buffer[read_index_q];

    always @(posedge clk) begin
        buffer_engine_served <= !host_read_q;
        if (buffer_engine_served)
            buffer_engine_word <= buffer_q;
        if (rst)
            buffer_write_pending <= 1'b0;
        else if (buffer_engine_write)
            buffer_write_pending <= 1'b1;
        else if (!host_buffer_write)
            buffer_write_pending <= 1'b0;
    end

    // registers
    reg  [23:0] address_register;
    reg  [31:0] length_register;
    reg  [31:0] crc_register;
    reg  [7:0]  last_code;
    reg         last_failed;
    reg         last_refused;
    reg         refused_busy;
    reg         command_pending;
    reg  [8:1]  command_is;
    reg  [23:0] command_address;
    reg  [23:0] command_length;
    reg  [31:0] command_crc;
    (* fsm_encoding = "one-hot" *)
    reg  [5:0]  state;
    reg  [1:0]  verified_state, attempt_state, confirm_state;
    reg         record_blank;
    reg         waiting;
    reg  [13:0] wait_timer;

    reg  command_taken, refuse_taken, busy_taken;
    reg  [7:0] code_taken;
    reg  engine_busy;
    always @(posedge clk)
        engine_busy <= state != E_IDLE || command_pending || command_taken;

    // refusal rules
    wire [7:0] code = flash_write_data[7:0];
    wire [7:0] region = address_register[23:16];
    reg        protected_region, slot_region, length_bad;
    always @(posedge clk) begin
        protected_region <= region < 8'h40 || region >= 8'hFE
                            || region == 8'hA0 || region == 8'hA1 || region == 8'hA2;
        slot_region      <= region >= 8'h40 && region < 8'h80;
        length_bad       <= length_register == 32'd0 || length_register > 32'h400000;
    end
    reg        refuse;
    always @(*) begin
        refuse = 1'b0;
        if (engine_busy || flash_write_data[31:8] != 24'd0)
            refuse = 1'b1;
        else case (code)
            CODE_READ_PAGE, CODE_ERASE_RECORD: refuse = 1'b0;
            CODE_PROGRAM_PAGE, CODE_ERASE_SECTOR:
                refuse = protected_region || (slot_region && !record_blank);
            CODE_COMMIT:
                refuse = !record_blank || length_bad;
            CODE_BOOT:
                refuse = OPERATIONAL != 0 || verified_state != MARKER_VALID;
            CODE_CONFIRM:
                refuse = OPERATIONAL == 0 || verified_state != MARKER_VALID
                         || attempt_state == MARKER_ERASED || confirm_state != MARKER_ERASED;
            CODE_LOAD_TABLES:
                refuse = OPERATIONAL == 0;
            default: refuse = 1'b1;
        endcase
    end

    // Only 0x000300 to 0x0004FC reach the unit, so the low address bits are enough
    wire [8:0] offset = flash_address[10:2];
    wire       aligned = flash_address[1:0] == 2'b00;
    wire       in_buffer = flash_address[10:8] == 3'b100;
    wire       is_command = offset == 9'h0C1 && aligned;

    reg  [31:0] read_value;
    reg         read_ok;
    always @(*) begin
        read_ok    = aligned;
        read_value = 32'd0;
        case (offset)
            9'h0C0: read_value = {8'd0, address_register};
            9'h0C2: read_value = {16'd0, last_code, 2'd0, table_failed, tables_due, refused_busy,
                                  last_refused, last_failed, engine_busy};
            9'h0C3: read_value = length_register;
            9'h0C4: read_value = crc_register;
            9'h0C5: read_value = {23'd0, wait_expired, 2'd0, confirm_state, attempt_state,
                                  verified_state};
            9'h0C6: read_value = {16'd0, mac_address[47:32]};
            9'h0C7: read_value = mac_address[31:0];
            9'h0C8: read_value = ip_address;
            9'h0C9: read_value = {16'd0, config_count};
            9'h0CA: read_value = session_id;
            default: read_ok = aligned && in_buffer;
        endcase
    end

    wire write_ok = aligned && (offset == 9'h0C0 || offset == 9'h0C1 || offset == 9'h0C3
                                || offset == 9'h0C4 || in_buffer);

    // Answer every access in the fourth cycle. The EBR output has a slow clock-to-output
    // time, so the buffer word is registered before it meets the register values. A command
    // is checked and taken in the first cycle.
    reg  [31:0] read_value_q;
    reg  [31:0] buffer_hold;
    reg         answer_buffer;
    wire take_access = flash_valid && !flash_ready && !answer_pending && !answer_wait
                       && !answer_stage;
    wire take_command = take_access && flash_write && is_command;
    reg  set_failed, end_command;

    always @(posedge clk) begin
        flash_ready <= 1'b0;

        if (rst) begin
            answer_pending   <= 1'b0;
            answer_wait      <= 1'b0;
            answer_stage     <= 1'b0;
            command_taken    <= 1'b0;
            command_pending  <= 1'b0;
            address_register <= 24'd0;
            length_register  <= 32'd0;
            crc_register     <= 32'd0;
            last_code        <= 8'd0;
            last_failed      <= 1'b0;
            last_refused     <= 1'b0;
            refused_busy     <= 1'b0;
            flash_status     <= STATUS_OK;
            flash_read_data  <= 32'd0;
        end else begin
            if (answer_stage) begin
                answer_stage    <= 1'b0;
                flash_ready     <= 1'b1;
                flash_read_data <= answer_buffer ? buffer_hold : read_value_q;
            end else if (answer_wait) begin
                answer_wait  <= 1'b0;
                answer_stage <= 1'b1;
                buffer_hold  <= buffer_q;
            end else if (answer_pending) begin
                answer_pending <= 1'b0;
                answer_wait    <= 1'b1;
            end else if (take_access) begin
                answer_pending <= 1'b1;
                answer_buffer  <= in_buffer;
                read_value_q   <= read_value;
                flash_status   <= (flash_write ? write_ok : read_ok) ? STATUS_OK
                                                                     : STATUS_BAD_ADDRESS;
                if (flash_write && aligned) begin
                    case (offset)
                        9'h0C0: address_register <= flash_write_data[23:0];
                        9'h0C3: length_register  <= flash_write_data;
                        9'h0C4: crc_register     <= flash_write_data;
                        default: ;
                    endcase
                end
            end

            // the refusal is decided in the first cycle and takes effect in the second
            command_taken <= take_command;
            refuse_taken  <= refuse;
            busy_taken    <= engine_busy;
            code_taken    <= code;
            if (command_taken) begin
                last_code    <= code_taken;
                last_refused <= refuse_taken;
                refused_busy <= refuse_taken && busy_taken;
                if (!refuse_taken) begin
                    command_pending <= 1'b1;
                    command_is      <= 8'd1 << (code_taken[2:0] - 3'd1);
                    command_address <= address_register;
                    command_length  <= length_register[23:0];
                    command_crc     <= crc_register;
                    last_failed     <= 1'b0;
                end
            end

            if (end_command)
                command_pending <= 1'b0;
            if (set_failed)
                last_failed <= 1'b1;
        end
    end

    // Fallback wait, ended by a request or by any flash command. A request that comes
    // after identity_valid but before the wait has started also keeps the fallback.
    reg  wait_over;
    reg  start_wait;
    reg  take_wait;
    always @(posedge clk) begin
        wait_over <= waiting && wait_timer == 14'd0 && !take_wait;
        if (rst) begin
            waiting    <= 1'b0;
            wait_timer <= 14'd0;
        end else if (host_request || command_taken) begin
            waiting   <= 1'b0;
            wait_done <= 1'b1;
        end else if (start_wait && !wait_done) begin
            waiting    <= 1'b1;
            wait_timer <= WAIT_TICKS;
        end else if (waiting) begin
            if (take_wait) begin
                waiting      <= 1'b0;
                wait_done    <= 1'b1;
                wait_expired <= 1'b1;
            end else if (tick && wait_timer != 14'd0) begin
                wait_timer <= wait_timer - 14'd1;
            end
        end
    end

    // count requests wait for the engine
    reg count_pending;
    reg take_count;
    always @(posedge clk) begin
        if (rst)
            count_pending <= 1'b0;
        else if (count_request)
            count_pending <= 1'b1;
        else if (take_count)
            count_pending <= 1'b0;
    end

    // byte handling of the read stream
    reg  [3:0]  read_mode;
    reg  [23:0] byte_count;
    reg  [23:0] word_shift;
    reg         crc_all;
    reg  [4:0]  crc_bytes;
    reg  [31:0] crc;
    reg         compare_failed;
    reg  [1:0]  load_phase;
    reg  [23:0] load_address;
    reg  [15:0] load_count;
    reg         load_failed;
    reg         load_cut;
    reg         core_running;
    reg         bus_active;
    reg  [7:0]  retry_timer;
    reg         small_source;
    reg  [2:0]  small_kind;
    reg         crc_start;
    reg         stream_start;
    reg         use_defaults;
    reg         factory_ok;
    reg         header_ok;
    reg         table_copy;
    reg  [31:0] sequence_a, sequence_b;
    reg  [23:0] length_a, length_b;
    reg  [31:0] stored_crc;
    reg         count_erased;
    reg         count_good;
    reg  [15:0] count_value;
    reg  [15:0] next_count;

    wire [31:0] crc_next;
    crc32_byte crc_step (
        .crc_in  (crc),
        .data    (read_byte),
        .crc_out (crc_next)
    );

    wire [31:0] full_word = {word_shift[23:0], read_byte};
    wire        word_end = byte_count[1:0] == 2'd3;
    wire [2:0]  word_index = byte_count[4:2];
    // The byte index and the load phase settle long before the next byte, so the decisions
    // that depend on them are registered
    reg         hold_byte;
    reg         crc_feed;
    reg         retry_clear;
    wire        fresh = read_valid && !read_ready && !bus_active && retry_clear;

    // one comparator each for the erased word, the zero word and the word the mode expects
    reg  [31:0] expected;
    always @(*) begin
        case (read_mode)
            MODE_FACTORY: expected = FACTORY_MAGIC;
            MODE_RECORD:  expected = MARK_VERIFIED;
            MODE_ATTEMPT: expected = MARK_ATTEMPT;
            MODE_CONFIRM: expected = MARK_CONFIRM;
            default:      expected = TABLE_MAGIC;
        endcase
    end
    // A finished word is compared in the cycle after it arrives and used in the next
    reg         word_valid, word_checked;
    reg  [31:0] word_value;
    reg  [2:0]  word_slot;
    reg  [31:0] expected_q;
    reg         word_erased, word_expected, word_zero, length_ok, word_count, crc_equal;
    wire [1:0]  word_marker = word_erased ? MARKER_ERASED : word_expected ? MARKER_VALID
                            : word_zero ? MARKER_REVOKED : MARKER_TORN;
    wire [23:0] word_length = word_value[23:0];

    always @(posedge clk) begin
        expected_q    <= expected;
        word_checked  <= word_valid;
        word_erased   <= word_value == ERASED;
        word_expected <= word_value == expected_q;
        word_zero     <= word_value == 32'd0;
        word_count    <= word_value[31:16] == ~word_value[15:0];
        crc_equal     <= word_value == ~crc;
        length_ok     <= word_value[31:24] == 8'd0 && word_length <= TABLE_MAX
                         && word_length != 24'd0 && word_value[1:0] == 2'b00;
    end

    // The engine port reads the byte being compared, or the byte being programmed
    reg  [7:0]  source_index_q;
    assign      source_index = source_index_q;
    reg  [1:0]  source_lane_early;
    reg  [1:0]  source_lane_middle;
    reg  [1:0]  source_lane;
    wire [7:0]  buffer_byte = buffer_engine_word[31 - 8 * source_lane -: 8];
    reg  [63:0] small_value;
    always @(*) begin
        case (small_kind)
            SMALL_VERIFIED: small_value = {MARK_VERIFIED, 32'd0};
            SMALL_ATTEMPT:  small_value = {MARK_ATTEMPT, 32'd0};
            SMALL_CONFIRM:  small_value = {MARK_CONFIRM, 32'd0};
            SMALL_COUNT:    small_value = {next_count, ~next_count, 32'd0};
            SMALL_RECORD:   small_value = {8'd0, command_length, command_crc};
            default:        small_value = 64'd0;
        endcase
    end
    wire [7:0]  small_byte = small_value[63 - 8 * source_index[2:0] -: 8];

    assign loader_bus_write = 1'b1;

    always @(posedge clk)
        core_running <= core_ready;

    always @(posedge clk) begin
        read_ready          <= 1'b0;
        buffer_engine_write <= 1'b0;
        word_valid          <= 1'b0;
        source_index_q      <= access_kind == KIND_PROGRAM ? program_index : byte_count[7:0];
        source_lane_early   <= source_index[1:0];
        source_lane_middle  <= source_lane_early;
        source_lane         <= source_lane_middle;
        program_byte        <= small_source ? small_byte : buffer_byte;
        hold_byte           <= read_mode == MODE_LOAD && word_end && load_phase == 2'd2;
        crc_feed            <= crc_all
                               || (byte_count[23:5] == 19'd0 && byte_count[4:0] < crc_bytes);
        retry_clear         <= retry_timer <= 8'd1;
        if (retry_timer != 8'd0)
            retry_timer <= retry_timer - 8'd1;

        if (use_defaults) begin
            mac_address <= DEFAULT_MAC;
            ip_address  <= DEFAULT_IP;
        end

        // words of the factory sector, the boot record, a table header or the count
        if (word_checked) begin
            case (read_mode)
                MODE_FACTORY: begin
                    case (word_slot)
                        3'd0: factory_ok <= word_expected;
                        3'd1: begin
                            factory_ok <= factory_ok && word_value[31:16] == 16'd0;
                            mac_address[47:32] <= word_value[15:0];
                        end
                        3'd2: mac_address[31:0] <= word_value;
                        3'd3: ip_address <= word_value;
                        default: factory_ok <= factory_ok && crc_equal;
                    endcase
                end
                MODE_RECORD: begin
                    if (word_slot == 3'd0)
                        verified_state <= word_marker;
                    record_blank <= record_blank && word_erased;
                end
                MODE_ATTEMPT: begin
                    attempt_state <= word_marker;
                    record_blank  <= record_blank && word_erased;
                end
                MODE_CONFIRM: begin
                    confirm_state <= word_marker;
                    record_blank  <= record_blank && word_erased;
                end
                MODE_HEADER: begin
                    case (word_slot)
                        3'd0: header_ok <= word_expected;
                        3'd1: begin
                            if (table_copy)
                                sequence_b <= word_value;
                            else
                                sequence_a <= word_value;
                        end
                        3'd2: begin
                            header_ok <= header_ok && length_ok;
                            if (table_copy)
                                length_b <= word_length;
                            else
                                length_a <= word_length;
                        end
                        default: stored_crc <= word_value;
                    endcase
                end
                MODE_COUNT: begin
                    count_erased <= word_erased;
                    count_good   <= word_count;
                    count_value  <= word_value[31:16];
                end
                default: ;
            endcase
        end

        if (rst) begin
            retry_timer      <= 8'd0;
            read_abort       <= 1'b0;
            loader_bus_valid <= 1'b0;
            bus_active       <= 1'b0;
            byte_count       <= 24'd0;
            compare_failed   <= 1'b0;
            load_failed      <= 1'b0;
            load_cut         <= 1'b0;
            load_phase       <= 2'd0;
            verified_state   <= MARKER_ERASED;
            attempt_state    <= MARKER_ERASED;
            confirm_state    <= MARKER_ERASED;
            record_blank     <= 1'b0;
        end else if (stream_start) begin
            retry_timer    <= 8'd0;
            byte_count     <= 24'd0;
            read_abort     <= 1'b0;
            compare_failed <= 1'b0;
            load_failed    <= 1'b0;
            load_cut       <= 1'b0;
            load_phase     <= 2'd0;
            if (crc_start)
                crc <= 32'hFFFF_FFFF;
            if (read_mode == MODE_RECORD)
                record_blank <= 1'b1;
        end else if (fresh) begin
            // take the byte unless it ends a table word that still has to be written
            if (!hold_byte) begin
                read_ready <= 1'b1;
                byte_count <= byte_count + 24'd1;
                word_shift <= full_word[23:0];
                if (crc_feed)
                    crc <= crc_next;
            end

            word_valid <= word_end && !hold_byte;
            word_value <= full_word;
            word_slot  <= word_index;
            if (word_end && read_mode == MODE_BUFFER) begin
                buffer_engine_write <= 1'b1;
                buffer_write_index  <= byte_count[7:2];
                buffer_engine_data  <= full_word;
            end

            // program_byte follows the byte index in a read, so it holds the expected byte
            if (read_mode == MODE_COMPARE && read_byte != program_byte)
                compare_failed <= 1'b1;

            // walk the table blocks of window address, word count and words
            if (read_mode == MODE_LOAD && word_end) begin
                case (load_phase)
                    2'd0: begin
                        load_address <= full_word[23:0];
                        load_phase   <= 2'd1;
                        if (full_word[31:24] != 8'd0 || full_word[1:0] != 2'b00
                            || (full_word[23:20] != 4'h1 && full_word[23:20] != 4'h2)) begin
                            load_failed <= 1'b1;
                            read_abort  <= 1'b1;
                        end
                    end
                    2'd1: begin
                        load_count <= full_word[15:0];
                        load_phase <= full_word == 32'd0 ? 2'd0 : 2'd2;
                        if (full_word[31:16] != 16'd0) begin
                            load_failed <= 1'b1;
                            read_abort  <= 1'b1;
                        end
                    end
                    default: begin
                        loader_bus_valid      <= 1'b1;
                        loader_bus_address    <= load_address;
                        loader_bus_write_data <= full_word;
                        bus_active            <= 1'b1;
                    end
                endcase
            end
        end else if (bus_active) begin
            // Status 1 and 2 are retried after a pause while the core runs, because the
            // crossing restarts after a short reset and a timed-out write never executes. A
            // core held in reset cuts the load, which starts again once the core runs.
            if (loader_bus_ready) begin
                loader_bus_valid <= 1'b0;
                bus_active       <= 1'b0;
                if (loader_bus_status == STATUS_OK) begin
                    read_ready   <= 1'b1;
                    byte_count   <= byte_count + 24'd1;
                    load_address <= load_address + 24'd4;
                    load_count   <= load_count - 16'd1;
                    if (load_count == 16'd1)
                        load_phase <= 2'd0;
                end else if (loader_bus_status == STATUS_BAD_ADDRESS) begin
                    load_failed <= 1'b1;
                    read_abort  <= 1'b1;
                    read_ready  <= 1'b1;
                end else if (!core_running) begin
                    load_cut    <= 1'b1;
                    read_abort  <= 1'b1;
                    read_ready  <= 1'b1;
                end else begin
                    retry_timer <= RETRY_CYCLES;
                    retry_clear <= 1'b0;
                end
            end
        end
    end

    // engine
    reg  [2:0]  after_write;
    reg  [1:0]  after_record;
    reg         after_count;
    reg         after_tables;
    reg  [4:0]  launch;
    reg         launch_now;
    reg         access_error;
    reg         write_failed;
    reg  [23:0] write_address;
    reg  [8:0]  write_length;
    reg  [7:0]  delay_timer;
    reg  [1:0]  delay_ticks;
    reg         count_sector, count_current, count_erase_full;
    reg  [14:0] search_low, search_high, search_middle;
    reg  [14:0] prefix_0, prefix_1, count_target;
    reg  [15:0] last_0, last_1;
    reg         found_0, found_1;
    reg  [4:0]  scan_left;
    reg  [14:0] scan_index;
    reg  [1:0]  count_tries;
    reg         valid_a, valid_b;
    reg         automatic_boot;

    wire [7:0]  count_sector_high = count_current ? COUNT_BASE_1[23:16] : COUNT_BASE_0[23:16];
    wire [7:0]  search_sector = count_sector ? COUNT_BASE_1[23:16] : COUNT_BASE_0[23:16];
    wire [14:0] search_half = (search_low + search_high) >> 1;
    wire [13:0] scan_before = scan_index[13:0] - 14'd1;
    wire [15:0] count_step = last_1 - last_0;
    wire        sector_1_newer = count_step != 16'd0 && !count_step[15];

    // Comparisons of values that are stable for a cycle before they are used
    reg         newer_1, newer_b, crc_commit_match, crc_copy_match;
    reg         search_done, scan_end, target_full, boot_allowed;
    always @(posedge clk) begin
        boot_allowed     <= verified_state == MARKER_VALID
                            && (attempt_state == MARKER_ERASED || confirm_state == MARKER_VALID);
        search_done      <= search_low == search_high;
        scan_end         <= scan_index == 15'd0 || scan_left == 5'd0;
        target_full      <= count_target == COUNT_WORDS;
        newer_1          <= sector_1_newer;
        newer_b          <= sequence_b > sequence_a;
        crc_commit_match <= ~crc == command_crc;
        crc_copy_match   <= ~crc == stored_crc;
    end

    // Constant next states let the synthesis recode the engine one-hot
    function [5:0] write_return;
        input [2:0] target;
        begin
            if (target == WRITE_TO_C_WRITTEN)
                write_return = C_WRITTEN;
            else if (target == WRITE_TO_E_BOOT_CHECK)
                write_return = E_BOOT_CHECK;
            else if (target == WRITE_TO_E_COMMIT_MARK)
                write_return = E_COMMIT_MARK;
            else if (target == WRITE_TO_E_ER_ERASE)
                write_return = E_ER_ERASE;
            else if (target == WRITE_TO_E_PAGE_END)
                write_return = E_PAGE_END;
            else
                write_return = E_WRITE_END;
        end
    endfunction

    function [5:0] record_return;
        input [1:0] target;
        begin
            if (target == RECORD_TO_E_BOOT_DECIDE)
                record_return = E_BOOT_DECIDE;
            else if (target == RECORD_TO_E_DONE)
                record_return = E_DONE;
            else if (target == RECORD_TO_E_ER_END)
                record_return = E_ER_END;
            else
                record_return = E_STARTUP_TABLES;
        end
    endfunction

    function [5:0] count_return;
        input [0:0] target;
        begin
            if (target == COUNT_TO_E_COUNT_DONE)
                count_return = E_COUNT_DONE;
            else
                count_return = E_IDENTITY_DONE;
        end
    endfunction

    function [5:0] tables_return;
        input [0:0] target;
        begin
            if (target == TABLES_TO_E_DONE)
                tables_return = E_DONE;
            else
                tables_return = E_TABLES_DONE;
        end
    endfunction

    // The engine names an access, and the launch block below starts it a cycle later
    task start;
        input [4:0] access_code;
        begin
            launch     <= access_code;
            launch_now <= 1'b1;
            state      <= E_WAIT_ACCESS;
        end
    endtask

    reg [5:0] launch_return;
    always @(*) begin
        if (launch == L_POLL)
            launch_return = E_IDENTITY;
        else if (launch == L_FACTORY)
            launch_return = E_FACTORY_CHECK;
        else if (launch == L_COMMIT_CRC)
            launch_return = E_COMMIT_CHECK;
        else if (launch == L_ERASE_RECORD)
            launch_return = E_ER_CHECK;
        else if (launch == L_PROGRAM)
            launch_return = W_COMPARE;
        else if (launch == L_COMPARE)
            launch_return = W_END;
        else if (launch == L_RECORD)
            launch_return = R_ATTEMPT;
        else if (launch == L_ATTEMPT)
            launch_return = R_CONFIRM;
        else if (launch == L_CONFIRM)
            launch_return = R_END;
        else if (launch == L_SEARCH)
            launch_return = C_SEARCH_RESULT;
        else if (launch == L_SCAN)
            launch_return = C_SCAN_RESULT;
        else if (launch == L_ERASE_CURRENT)
            launch_return = C_WRITE;
        else if (launch == L_ERASE_OTHER)
            launch_return = C_END;
        else if (launch == L_HEADER)
            launch_return = T_HEADER_CHECK;
        else if (launch == L_BODY)
            launch_return = T_BODY_CHECK;
        else if (launch == L_LOAD)
            launch_return = T_LOAD_END;
        else
            launch_return = E_ACCESS_DONE;
    end

    wire [23:0] copy_base = table_copy ? COPY_B_BASE : COPY_A_BASE;
    wire [23:0] copy_length = table_copy ? length_b : length_a;

    always @(posedge clk) begin
        access_start <= 1'b0;
        stream_start <= 1'b0;
        crc_start    <= 1'b0;
        if (launch_now) begin
            access_start   <= 1'b1;
            stream_start   <= 1'b1;
            access_kind    <= KIND_READ;
            access_length  <= 24'd4;
            crc_all        <= 1'b1;
            case (launch)
                L_POLL: access_kind <= KIND_POLL;
                L_FACTORY: begin
                    access_address <= FACTORY_BASE;
                    access_length  <= 24'd20;
                    read_mode      <= MODE_FACTORY;
                    crc_all        <= 1'b0;
                    crc_bytes      <= 5'd16;
                    crc_start      <= 1'b1;
                end
                L_READ_PAGE: begin
                    access_address <= command_address;
                    access_length  <= 24'd256;
                    read_mode      <= MODE_BUFFER;
                end
                L_ERASE_SECTOR: begin
                    access_kind    <= KIND_ERASE;
                    access_address <= {command_address[23:16], 16'd0};
                end
                L_COMMIT_CRC: begin
                    access_address <= SLOT_BASE;
                    access_length  <= command_length;
                    read_mode      <= MODE_CRC;
                    crc_start      <= 1'b1;
                end
                L_ERASE_RECORD: begin
                    access_kind    <= KIND_ERASE;
                    access_address <= RECORD_BASE;
                end
                L_PROGRAM: begin
                    access_kind    <= KIND_PROGRAM;
                    access_address <= write_address;
                    access_length  <= {15'd0, write_length};
                end
                L_COMPARE: begin
                    access_address <= write_address;
                    access_length  <= {15'd0, write_length};
                    read_mode      <= MODE_COMPARE;
                end
                L_RECORD: begin
                    access_address <= RECORD_BASE;
                    access_length  <= 24'd12;
                    read_mode      <= MODE_RECORD;
                end
                L_ATTEMPT: begin
                    access_address <= ATTEMPT_WORD;
                    read_mode      <= MODE_ATTEMPT;
                end
                L_CONFIRM: begin
                    access_address <= CONFIRM_WORD;
                    read_mode      <= MODE_CONFIRM;
                end
                L_SEARCH: begin
                    access_address <= {search_sector, search_middle[13:0], 2'b00};
                    read_mode      <= MODE_COUNT;
                end
                L_SCAN: begin
                    access_address <= {search_sector, scan_before, 2'b00};
                    read_mode      <= MODE_COUNT;
                end
                L_ERASE_CURRENT: begin
                    access_kind    <= KIND_ERASE;
                    access_address <= count_current ? COUNT_BASE_1 : COUNT_BASE_0;
                end
                L_ERASE_OTHER: begin
                    access_kind    <= KIND_ERASE;
                    access_address <= count_current ? COUNT_BASE_0 : COUNT_BASE_1;
                end
                L_HEADER: begin
                    access_address <= copy_base;
                    access_length  <= 24'd16;
                    read_mode      <= MODE_HEADER;
                    crc_all        <= 1'b0;
                    crc_bytes      <= 5'd12;
                    crc_start      <= 1'b1;
                end
                L_BODY: begin
                    access_address <= {copy_base[23:16], 16'h0100};
                    access_length  <= copy_length;
                    read_mode      <= MODE_CRC;
                end
                default: begin
                    access_address <= {copy_base[23:16], 16'h0100};
                    access_length  <= copy_length;
                    read_mode      <= MODE_LOAD;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        launch_now   <= 1'b0;
        start_wait   <= 1'b0;
        use_defaults <= 1'b0;
        take_wait    <= 1'b0;
        take_count   <= 1'b0;
        count_done   <= 1'b0;
        end_command  <= 1'b0;
        set_failed   <= 1'b0;

        if (rst) begin
            state          <= E_RESET_POLL;
            programn_n     <= 1'b1;
            small_source   <= 1'b0;
        end else begin
            case (state)
                // wait for a write that a reset cut, then read the identity
                E_RESET_POLL: begin
                    start(L_POLL);
                end

                E_IDENTITY: begin
                    if (access_error)
                        set_failed <= 1'b1;
                    if (identity_valid) begin
                        state <= E_STARTUP_RECORD;
                    end else begin
                        start(L_FACTORY);
                    end
                end

                E_FACTORY_CHECK: begin
                    use_defaults <= !factory_ok;
                    after_count  <= COUNT_TO_E_IDENTITY_DONE;
                    state        <= C_BEGIN;
                end

                E_IDENTITY_DONE: begin
                    identity_valid <= 1'b1;
                    state          <= E_STARTUP_RECORD;
                end

                E_STARTUP_RECORD: begin
                    after_record <= RECORD_TO_E_STARTUP_TABLES;
                    state        <= R_BEGIN;
                end

                // Go straight on to a due load while the core runs, so the busy bit shows no
                // gap between the start-up and the load
                E_STARTUP_TABLES: begin
                    if (OPERATIONAL != 0 && tables_due && core_running) begin
                        after_tables <= TABLES_TO_E_TABLES_DONE;
                        state        <= T_BEGIN;
                    end else begin
                        if (OPERATIONAL == 0 && !wait_done)
                            start_wait <= 1'b1;
                        state <= E_IDLE;
                    end
                end

                E_TABLES_DONE: begin
                    state <= E_IDLE;
                end

                // take commands first, then count requests, a due table load once the core
                // runs, then the end of the wait
                E_IDLE: begin
                    if (command_pending) begin
                        state <= E_COMMAND;
                    end else if (count_pending) begin
                        take_count  <= 1'b1;
                        after_count <= COUNT_TO_E_COUNT_DONE;
                        state       <= C_BEGIN;
                    end else if (OPERATIONAL != 0 && tables_due && core_running) begin
                        after_tables <= TABLES_TO_E_TABLES_DONE;
                        state        <= T_BEGIN;
                    end else if (wait_over) begin
                        take_wait <= 1'b1;
                        state     <= E_WAIT_END;
                    end
                end

                E_COUNT_DONE: begin
                    count_done <= 1'b1;
                    state      <= E_IDLE;
                end

                E_COMMAND: begin
                    small_source <= 1'b0;
                    if (command_is[CODE_READ_PAGE]) begin
                        start(L_READ_PAGE);
                    end else if (command_is[CODE_PROGRAM_PAGE]) begin
                        write_address <= {command_address[23:8], 8'd0};
                        write_length  <= 9'd256;
                        after_write   <= WRITE_TO_E_PAGE_END;
                        state         <= W_BEGIN;
                    end else if (command_is[CODE_ERASE_SECTOR]) begin
                        start(L_ERASE_SECTOR);
                    end else if (command_is[CODE_ERASE_RECORD]) begin
                        small_source  <= 1'b1;
                        small_kind    <= SMALL_ZERO;
                        write_address <= RECORD_BASE;
                        write_length  <= 9'd4;
                        after_write   <= WRITE_TO_E_ER_ERASE;
                        state         <= W_BEGIN;
                    end else if (command_is[CODE_COMMIT]) begin
                        start(L_COMMIT_CRC);
                    end else if (command_is[CODE_BOOT]) begin
                        automatic_boot <= 1'b0;
                        state          <= E_BOOT;
                    end else if (command_is[CODE_CONFIRM]) begin
                        small_source  <= 1'b1;
                        small_kind    <= SMALL_CONFIRM;
                        write_address <= CONFIRM_WORD;
                        write_length  <= 9'd4;
                        after_write   <= WRITE_TO_E_WRITE_END;
                        state         <= W_BEGIN;
                    end else if (core_running) begin
                        after_tables <= TABLES_TO_E_DONE;
                        state        <= T_BEGIN;
                    end else begin
                        tables_due <= 1'b1;
                        state      <= E_DONE;
                    end
                end

                E_WAIT_ACCESS: begin
                    if (access_done) begin
                        access_error <= access_failed;
                        state        <= launch_return;
                    end
                end

                // commands with one access
                E_ACCESS_DONE: begin
                    if (access_error)
                        set_failed <= 1'b1;
                    state <= E_DONE;
                end

                E_PAGE_END: begin
                    if (write_failed)
                        set_failed <= 1'b1;
                    state <= E_DONE;
                end

                // a cycle for command_pending to clear
                E_DONE: begin
                    end_command <= 1'b1;
                    state       <= E_SETTLE;
                end

                E_SETTLE: begin
                    state <= E_IDLE;
                end

                E_WAIT_END: begin
                    state <= E_SELECT;
                end

                // erase the record sector once the verified marker is zero
                E_ER_ERASE: begin
                    if (write_failed) begin
                        state <= E_WRITE_END;
                    end else begin
                        start(L_ERASE_RECORD);
                    end
                end

                E_ER_CHECK: begin
                    after_record <= RECORD_TO_E_ER_END;
                    state        <= R_BEGIN;
                end

                E_ER_END: begin
                    if (access_error || !record_blank)
                        set_failed <= 1'b1;
                    state <= E_DONE;
                end

                // a marker write ends with a fresh copy of the record
                E_WRITE_END: begin
                    if (write_failed)
                        set_failed <= 1'b1;
                    after_record <= RECORD_TO_E_DONE;
                    state        <= R_BEGIN;
                end

                // write the length and CRC first, then the verified marker
                E_COMMIT_CHECK: begin
                    if (access_error || !crc_commit_match) begin
                        set_failed <= 1'b1;
                        state      <= E_DONE;
                    end else begin
                        small_source  <= 1'b1;
                        small_kind    <= SMALL_RECORD;
                        write_address <= RECORD_BASE + 24'd4;
                        write_length  <= 9'd8;
                        after_write   <= WRITE_TO_E_COMMIT_MARK;
                        state         <= W_BEGIN;
                    end
                end

                E_COMMIT_MARK: begin
                    if (write_failed) begin
                        state <= E_WRITE_END;
                    end else begin
                        small_kind    <= SMALL_VERIFIED;
                        write_address <= RECORD_BASE;
                        write_length  <= 9'd4;
                        after_write   <= WRITE_TO_E_WRITE_END;
                        state         <= W_BEGIN;
                    end
                end

                // BOOT and the boot selection program the attempt before the pulse. A request
                // in the cycle the wait ended wins, and then wait_expired stays low.
                E_SELECT: begin
                    if (wait_expired && boot_allowed) begin
                        automatic_boot <= 1'b1;
                        state          <= E_BOOT;
                    end else begin
                        state <= E_IDLE;
                    end
                end

                E_BOOT: begin
                    if (attempt_state == MARKER_ERASED) begin
                        small_source  <= 1'b1;
                        small_kind    <= SMALL_ATTEMPT;
                        write_address <= ATTEMPT_WORD;
                        write_length  <= 9'd4;
                        after_write   <= WRITE_TO_E_BOOT_CHECK;
                        state         <= W_BEGIN;
                    end else begin
                        delay_ticks <= 2'd2;
                        state       <= E_PULSE_DELAY;
                    end
                end

                E_BOOT_CHECK: begin
                    after_record <= RECORD_TO_E_BOOT_DECIDE;
                    state        <= R_BEGIN;
                end

                // no pulse unless the attempt reads valid
                E_BOOT_DECIDE: begin
                    delay_ticks <= 2'd2;
                    if (attempt_state == MARKER_VALID) begin
                        state <= E_PULSE_DELAY;
                    end else begin
                        set_failed <= !automatic_boot;
                        state      <= automatic_boot ? E_IDLE : E_DONE;
                    end
                end

                // A delay of one to two milliseconds lets the answer to the host leave first
                E_PULSE_DELAY: begin
                    if (tick)
                        delay_ticks <= delay_ticks - 2'd1;
                    if (delay_ticks == 2'd0) begin
                        programn_n  <= 1'b0;
                        delay_timer <= PROGRAMN_CYCLES;
                        state       <= E_PULSE;
                    end
                end

                E_PULSE: begin
                    delay_timer <= delay_timer - 8'd1;
                    if (delay_timer == 8'd1) begin
                        programn_n <= 1'b1;
                        state      <= automatic_boot ? E_IDLE : E_DONE;
                    end
                end

                // program and read back
                W_BEGIN: begin
                    start(L_PROGRAM);
                end

                W_COMPARE: begin
                    if (access_error) begin
                        write_failed <= 1'b1;
                        state        <= write_return(after_write);
                    end else begin
                        start(L_COMPARE);
                    end
                end

                W_END: begin
                    write_failed <= access_error || compare_failed;
                    state        <= write_return(after_write);
                end

                // boot record
                R_BEGIN: begin
                    start(L_RECORD);
                end

                R_ATTEMPT: begin
                    start(L_ATTEMPT);
                end

                R_CONFIRM: begin
                    start(L_CONFIRM);
                end

                R_END: begin
                    state <= record_return(after_record);
                end

                // find the programmed prefix of each count sector by a binary search, then the
                // last good word below it
                C_BEGIN: begin
                    count_sector <= 1'b0;
                    state        <= C_SEARCH_INIT;
                end

                C_SEARCH_INIT: begin
                    search_low  <= 15'd0;
                    search_high <= COUNT_WORDS;
                    state       <= C_SEARCH_HOLD;
                end

                C_SEARCH_STEP: begin
                    if (search_done) begin
                        if (count_sector)
                            prefix_1 <= search_low;
                        else
                            prefix_0 <= search_low;
                        scan_index <= search_low;
                        scan_left  <= 5'd16;
                        state      <= C_SCAN_HOLD;
                    end else begin
                        search_middle <= search_half;
                        start(L_SEARCH);
                    end
                end

                // a cycle for the registered comparisons below
                C_SEARCH_HOLD: state <= C_SEARCH_STEP;
                C_SCAN_HOLD:   state <= C_SCAN_STEP;
                C_PLACE_HOLD:  state <= C_PLACE;

                C_SEARCH_RESULT: begin
                    if (count_erased)
                        search_high <= search_middle;
                    else
                        search_low <= search_middle + 15'd1;
                    state <= C_SEARCH_HOLD;
                end

                C_SCAN_STEP: begin
                    if (scan_end) begin
                        if (count_sector)
                            found_1 <= 1'b0;
                        else
                            found_0 <= 1'b0;
                        state <= C_SECTOR_NEXT;
                    end else begin
                        start(L_SCAN);
                    end
                end

                C_SCAN_RESULT: begin
                    if (count_good) begin
                        if (count_sector) begin
                            found_1 <= 1'b1;
                            last_1  <= count_value;
                        end else begin
                            found_0 <= 1'b1;
                            last_0  <= count_value;
                        end
                        state <= C_SECTOR_NEXT;
                    end else begin
                        scan_index <= scan_index - 15'd1;
                        scan_left  <= scan_left - 5'd1;
                        state      <= C_SCAN_HOLD;
                    end
                end

                C_SECTOR_NEXT: begin
                    count_sector <= 1'b1;
                    state        <= count_sector ? C_DECIDE : C_SEARCH_INIT;
                end

                C_DECIDE: begin
                    count_tries      <= 2'd0;
                    count_erase_full <= 1'b0;
                    if (found_1 && (!found_0 || newer_1)) begin
                        count_current <= 1'b1;
                        next_count    <= last_1 + 16'd1;
                        count_target  <= prefix_1;
                    end else begin
                        count_current <= 1'b0;
                        next_count    <= found_0 ? last_0 + 16'd1 : 16'd1;
                        count_target  <= prefix_0;
                    end
                    state <= C_PLACE_HOLD;
                end

                // A full sector moves the count to the other one, which is erased first.
                // The full one is erased only after the new word is in place.
                C_PLACE: begin
                    if (target_full) begin
                        count_erase_full <= 1'b1;
                        count_current    <= !count_current;
                        count_target     <= 15'd0;
                        start(L_ERASE_CURRENT);
                    end else begin
                        access_error <= 1'b0;
                        state        <= C_WRITE;
                    end
                end

                C_WRITE: begin
                    if (access_error) begin
                        write_failed <= 1'b1;
                        state        <= C_WRITTEN;
                    end else begin
                        small_source  <= 1'b1;
                        small_kind    <= SMALL_COUNT;
                        write_address <= {count_sector_high, count_target[13:0], 2'b00};
                        write_length  <= 9'd4;
                        after_write   <= WRITE_TO_C_WRITTEN;
                        state         <= W_BEGIN;
                    end
                end

                C_WRITTEN: begin
                    if (!write_failed) begin
                        config_count <= next_count;
                        if (count_erase_full) begin
                            count_erase_full <= 1'b0;
                            start(L_ERASE_OTHER);
                        end else begin
                            state <= C_END;
                        end
                    end else if (access_error || count_tries == 2'd3) begin
                        // the count is used unstored, so the board can still be reached
                        config_count <= next_count;
                        set_failed   <= 1'b1;
                        state        <= C_END;
                    end else begin
                        count_tries  <= count_tries + 2'd1;
                        count_target <= count_target + 15'd1;
                        state        <= C_PLACE_HOLD;
                    end
                end

                C_END: begin
                    small_source <= 1'b0;
                    state        <= count_return(after_count);
                end

                // check both table copies, then load the newer valid one
                T_BEGIN: begin
                    table_copy <= 1'b0;
                    state      <= T_HEADER;
                end

                T_HEADER: begin
                    start(L_HEADER);
                end

                T_HEADER_CHECK: begin
                    if (header_ok) begin
                        start(L_BODY);
                    end else begin
                        access_error <= 1'b1;
                        state        <= T_BODY_CHECK;
                    end
                end

                T_BODY_CHECK: begin
                    if (table_copy)
                        valid_b <= !access_error && crc_copy_match;
                    else
                        valid_a <= !access_error && crc_copy_match;
                    table_copy <= 1'b1;
                    state      <= table_copy ? T_CHOOSE : T_HEADER;
                end

                T_CHOOSE: begin
                    if (valid_b && (!valid_a || newer_b)) begin
                        table_copy <= 1'b1;
                        start(L_LOAD);
                    end else if (valid_a) begin
                        table_copy <= 1'b0;
                        start(L_LOAD);
                    end else begin
                        tables_due   <= 1'b0;
                        table_failed <= 1'b1;
                        set_failed   <= after_tables == TABLES_TO_E_DONE;
                        state        <= tables_return(after_tables);
                    end
                end

                // a load cut by a core reset stays due and reports nothing
                T_LOAD_END: begin
                    tables_due <= load_cut;
                    if (!load_cut) begin
                        table_failed <= access_error || load_failed || load_phase != 2'd0;
                        if (access_error || load_failed || load_phase != 2'd0)
                            set_failed <= after_tables == TABLES_TO_E_DONE;
                    end
                    state <= tables_return(after_tables);
                end

                default: state <= E_IDLE;
            endcase
        end
    end

endmodule
