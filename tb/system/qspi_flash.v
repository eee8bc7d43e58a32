// QSPI NOR flash model, 128 Mbit
`timescale 1ps/1fs
`default_nettype none

// Times and limits are assumed from the data sheet of a typical 128 Mbit QSPI NOR part with
// 64 KB sectors and 256-byte pages. Erase and status write times are
// divided by TIME_SCALE and page program times by PROGRAM_SCALE, or by +flash_scale and
// +flash_program_scale, so that a simulation stays short.
module qspi_flash #(
    parameter integer TIME_SCALE      = 1000,
    parameter integer PROGRAM_SCALE   = 1000,
    parameter         QUAD_ENABLE     = 1,
    parameter integer TEAR_SEED       = 1,
    parameter [23:0]  JEDEC_ID        = 24'hEF4018
) (
    input  wire       power,
    input  wire       clk,
    input  wire       cs_n,
    inout  wire [3:0] dq
);

    // data sheet figures, ps (assumed)
    localparam real T_PAGE_PROGRAM = 400.0e6;
    localparam real T_ERASE_4K     = 45.0e9;
    localparam real T_ERASE_32K    = 120.0e9;
    localparam real T_ERASE_64K    = 150.0e9;
    localparam real T_ERASE_CHIP   = 40.0e12;
    localparam real T_WRITE_STATUS = 10.0e9;
    localparam real T_POWER_UP     = 20.0e6;
    localparam real T_CLOCK_READ   = 20000.0;
    localparam real T_CLOCK_FAST   = 7500.0;
    localparam real T_CLOCK_HIGH   = 3000.0;
    localparam real T_DESELECT     = 10000.0;
    localparam real T_DESELECT_WR  = 50000.0;
    localparam real T_SELECT_SETUP = 5000.0;
    localparam real T_SELECT_HOLD  = 5000.0;
    localparam real T_DATA_SETUP   = 2000.0;
    localparam real T_DATA_HOLD    = 3000.0;
    localparam real T_OUTPUT_VALID = 6000.0;

    localparam SIZE = 1 << 24;

    reg [7:0] memory [0:SIZE - 1];

    integer errors = 0;
    integer notes  = 0;
    reg [8*96-1:0] message;
    integer selects = 0;

    // Count every violation, print the first twenty.
    task violation(input [8*96-1:0] text);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("qspi_flash: ERROR at %0t ps: %0s", $time, text);
        end
    endtask

    // array and dump
    integer index;

    initial
        for (index = 0; index < SIZE; index = index + 1)
            memory[index] = 8'hFF;

    task load(input [8*256-1:0] path);
        begin
            for (index = 0; index < SIZE; index = index + 1)
                memory[index] = 8'hFF;
            $readmemh(path, memory);
        end
    endtask

    // Write only the 16-byte lines that are not erased, as @address lines for $readmemh.
    task dump(input [8*256-1:0] path);
        integer file, line, column;
        reg erased;
        begin
            file = $fopen(path, "w");
            if (file == 0) begin
                violation("cannot open the dump file");
            end else begin
                for (line = 0; line < SIZE; line = line + 16) begin
                    erased = 1'b1;
                    for (column = 0; column < 16; column = column + 1)
                        if (memory[line + column] != 8'hFF)
                            erased = 1'b0;
                    if (!erased) begin
                        $fwrite(file, "@%06x\n", line);
                        for (column = 0; column < 16; column = column + 1)
                            $fwrite(file, "%02x%s", memory[line + column], column == 15 ? "\n" : " ");
                    end
                end
                $fclose(file);
            end
        end
    endtask

    // status
    reg        busy = 1'b0;
    reg        write_enable = 1'b0;
    // QE is non-volatile, so +flash_qe carries it from one simulation to the next
    reg        quad_enable = QUAD_ENABLE != 0;
    reg        quad_enable_next;
    reg [7:0]  status_1, status_2;
    integer    qe_setting;
    integer    status_writes = 0;
    reg        qe_locked = 1'b0;

    // +flash_qe_locked makes the part ignore status writes, as a planted fault
    initial begin
        if ($value$plusargs("flash_qe=%d", qe_setting))
            quad_enable = qe_setting != 0;
        qe_locked = $test$plusargs("flash_qe_locked");
    end

    always @* begin
        status_1 = {6'd0, write_enable, busy};
        status_2 = {6'd0, quad_enable, 1'b0};
    end

    // pins
    reg  [3:0] drive = 4'b0000;
    reg  [3:0] drive_value = 4'b0000;

    assign dq[0] = drive[0] ? drive_value[0] : 1'bz;
    assign dq[1] = drive[1] ? drive_value[1] : 1'bz;
    assign dq[2] = drive[2] ? drive_value[2] : 1'bz;
    assign dq[3] = drive[3] ? drive_value[3] : 1'bz;

    // internal operation
    localparam OP_NONE = 0, OP_PROGRAM = 1, OP_ERASE = 2, OP_STATUS = 3;

    integer    operation = OP_NONE;
    realtime   operation_start, operation_length;
    reg [23:0] operation_address;
    integer    operation_size;
    reg [7:0]  page [0:255];
    reg        page_loaded [0:255];
    integer    operation_serial = 0;
    realtime   power_time = 0;
    reg        powered = 1'b0;
    integer    tear_state = TEAR_SEED;
    integer    programs = 0;
    integer    erases = 0;

    function [7:0] tear_byte(input [7:0] old_value, input [7:0] new_value);
        begin
            tear_state = tear_state * 1103515245 + 12345;
            tear_byte = old_value & (new_value | tear_state[23:16]);
        end
    endfunction

    task finish_operation;
        integer offset;
        begin
            if (operation == OP_PROGRAM) begin
                for (offset = 0; offset < 256; offset = offset + 1)
                    if (page_loaded[offset])
                        memory[{operation_address[23:8], offset[7:0]}] =
                            memory[{operation_address[23:8], offset[7:0]}] & page[offset];
                programs = programs + 1;
            end else if (operation == OP_ERASE) begin
                for (offset = 0; offset < operation_size; offset = offset + 1)
                    memory[operation_address + offset] = 8'hFF;
                erases = erases + 1;
            end else if (operation == OP_STATUS && !qe_locked) begin
                quad_enable = quad_enable_next;
            end
            operation = OP_NONE;
            busy = 1'b0;
            write_enable = 1'b0;
        end
    endtask

    // A power loss applies the part of a page program that its elapsed time covers, in address
    // order, and leaves the byte at the cut with a random share of its bits changed.
    task tear_operation;
        real    done;
        integer offset, count, cut;
        reg [23:0] at;
        begin
            done = ($realtime - operation_start) / operation_length;
            if (done > 1.0)
                done = 1.0;
            if (operation == OP_PROGRAM) begin
                count = 0;
                for (offset = 0; offset < 256; offset = offset + 1)
                    if (page_loaded[offset])
                        count = count + 1;
                cut = $rtoi(done * count);
                count = 0;
                for (offset = 0; offset < 256; offset = offset + 1)
                    if (page_loaded[offset]) begin
                        at = {operation_address[23:8], offset[7:0]};
                        if (count < cut)
                            memory[at] = memory[at] & page[offset];
                        else if (count == cut)
                            memory[at] = tear_byte(memory[at], page[offset]);
                        count = count + 1;
                    end
                $display("qspi_flash: power lost %0.0f%% into the page program at %06x", 100.0 * done, operation_address);
            end else if (operation == OP_ERASE) begin
                // An erase moves every cell of the sector together, so each byte is erased,
                // partly erased or unchanged at random in the share that the elapsed time gives.
                for (offset = 0; offset < operation_size; offset = offset + 1) begin
                    tear_state = tear_state * 1103515245 + 12345;
                    if (tear_state[30:21] < $rtoi(done * 1024.0))
                        memory[operation_address + offset] = 8'hFF;
                    else if (tear_state[30:21] < $rtoi(done * 1024.0) + 32)
                        memory[operation_address + offset] = ~tear_byte(~memory[operation_address + offset], 8'h00);
                end
                $display("qspi_flash: power lost %0.0f%% into the erase of %0d bytes at %06x", 100.0 * done,
                         operation_size, operation_address);
            end
            operation = OP_NONE;
            busy = 1'b0;
        end
    endtask

    integer time_scale = TIME_SCALE;
    integer program_scale = PROGRAM_SCALE;

    initial begin
        if ($value$plusargs("flash_scale=%d", time_scale))
            $display("qspi_flash: erase times divided by %0d", time_scale);
        if ($value$plusargs("flash_program_scale=%d", program_scale))
            $display("qspi_flash: program times divided by %0d", program_scale);
    end

    task start_operation(input integer kind, input realtime length);
        begin
            operation = kind;
            operation_start = $realtime;
            operation_length = length / (kind == OP_PROGRAM ? program_scale : time_scale);
            operation_serial = operation_serial + 1;
            busy = 1'b1;
        end
    endtask

    always begin
        wait (operation != OP_NONE);
        begin : timed
            integer serial;
            serial = operation_serial;
            if (operation_start + operation_length > $realtime)
                #(operation_start + operation_length - $realtime);
            if (operation != OP_NONE && serial == operation_serial && powered)
                finish_operation;
        end
    end

    // power
    always @(power) begin
        if (power && !powered) begin
            powered = 1'b1;
            power_time = $realtime;
            write_enable = 1'b0;
        end else if (!power && powered) begin
            if (operation != OP_NONE)
                tear_operation;
            powered = 1'b0;
            write_enable = 1'b0;
            drive = 4'b0000;
        end
    end

    // serial protocol
    localparam PHASE_IDLE = 0, PHASE_COMMAND = 1, PHASE_ADDRESS = 2, PHASE_DUMMY = 3,
               PHASE_DATA_IN = 4, PHASE_DATA_OUT = 5, PHASE_IGNORE = 6, PHASE_DONE = 7;

    integer    phase = PHASE_IDLE;
    integer    bits;
    integer    lines;
    integer    dummy_clocks;
    reg [7:0]  command;
    reg [23:0] address;
    reg [7:0]  in_byte;
    reg [7:0]  out_byte;
    integer    out_bit;
    integer    in_bytes;
    reg        enable_reset = 1'b0;
    realtime   select_time, deselect_time = -1.0e9, rise_time = -1.0e9, fall_time = -1.0e9;
    realtime   data_change = 0;
    reg        last_was_write = 1'b0;

    always @(dq) data_change = $realtime;

    function integer needed_lines(input [7:0] code);
        needed_lines = (code == 8'h6B || code == 8'h32) ? 4 : (code == 8'h3B) ? 2 : 1;
    endfunction

    task next_out_byte;
        begin
            case (command)
                8'h05: out_byte = status_1;
                8'h35: out_byte = status_2;
                8'h9F: begin
                    out_byte = in_bytes == 0 ? JEDEC_ID[23:16] : in_bytes == 1 ? JEDEC_ID[15:8] : JEDEC_ID[7:0];
                end
                default: begin
                    out_byte = memory[address];
                    address = address + 1;
                end
            endcase
            in_bytes = in_bytes + 1;
            out_bit = 8;
        end
    endtask

    // Bits leave T_OUTPUT_VALID after the falling edge, from the first falling edge after the
    // last address or dummy bit. With QE clear, D2 and D3 stay WP# and HOLD# and are left to
    // the board's pull-ups, so a quad read returns ones in the upper bit of each pair.
    task drive_next;
        begin
            if (out_bit == 0)
                next_out_byte;
            if (lines == 4) begin
                drive_value = out_byte[out_bit - 1 -: 4];
                drive = quad_enable ? 4'b1111 : 4'b0011;
                out_bit = out_bit - 4;
            end else if (lines == 2) begin
                drive_value = {2'b00, out_byte[out_bit - 1 -: 2]};
                drive = 4'b0011;
                out_bit = out_bit - 2;
            end else begin
                drive_value = {2'b00, out_byte[out_bit - 1], 1'b0};
                drive = 4'b0010;
                out_bit = out_bit - 1;
            end
        end
    endtask

    always @(negedge cs_n) begin
        if (powered) begin
            select_time = $realtime;
            selects = selects + 1;
            if ($realtime - deselect_time < (last_was_write ? T_DESELECT_WR : T_DESELECT))
                violation("chip select high time too short (tSHSL)");
            if ($realtime - power_time < T_POWER_UP / time_scale)
                violation("selected before the power-up time (tVSL)");
            phase = PHASE_COMMAND;
            bits = 0;
            lines = 1;
            command = 8'h00;
            in_bytes = 0;
            last_was_write = 1'b0;
        end
    end

    always @(posedge cs_n) begin
        deselect_time = $realtime;
        drive = 4'b0000;
        if (powered && phase != PHASE_IDLE) begin
            if ($realtime - rise_time < T_SELECT_HOLD && rise_time > select_time)
                violation("chip select hold after the last clock too short (tCHSH)");
            end_command;
        end
        phase = PHASE_IDLE;
    end

    // actions at the end of a command
    task end_command;
        begin
            case (command)
                8'h06: if (phase == PHASE_DONE) write_enable = 1'b1;
                8'h04: if (phase == PHASE_DONE) write_enable = 1'b0;
                8'h02, 8'h32: begin
                    last_was_write = 1'b1;
                    if (phase != PHASE_DATA_IN || bits != 0 || in_bytes == 0)
                        violation("page program ended off a byte boundary or without data");
                    else if (!write_enable)
                        violation("page program without write enable");
                    else begin
                        operation_address = address;
                        start_operation(OP_PROGRAM, T_PAGE_PROGRAM);
                    end
                end
                8'h20, 8'h52, 8'hD8: begin
                    last_was_write = 1'b1;
                    if (phase != PHASE_DONE)
                        violation("erase ended off the address boundary");
                    else if (!write_enable)
                        violation("erase without write enable");
                    else begin
                        operation_size = command == 8'h20 ? 4096 : command == 8'h52 ? 32768 : 65536;
                        operation_address = address & ~(operation_size - 1);
                        start_operation(OP_ERASE, command == 8'h20 ? T_ERASE_4K :
                                                  command == 8'h52 ? T_ERASE_32K : T_ERASE_64K);
                    end
                end
                8'hC7, 8'h60: begin
                    last_was_write = 1'b1;
                    if (!write_enable)
                        violation("chip erase without write enable");
                    else begin
                        operation_size = SIZE;
                        operation_address = 0;
                        start_operation(OP_ERASE, T_ERASE_CHIP);
                    end
                end
                8'h01, 8'h31: begin
                    last_was_write = 1'b1;
                    if (!write_enable)
                        violation("status write without write enable");
                    else begin
                        quad_enable_next = quad_enable;
                        if (command == 8'h31 && in_bytes >= 1)
                            quad_enable_next = in_byte[1];
                        else if (command == 8'h01 && in_bytes >= 2)
                            quad_enable_next = in_byte[1];
                        status_writes = status_writes + 1;
                        start_operation(OP_STATUS, T_WRITE_STATUS);
                    end
                end
                8'h66: enable_reset = 1'b1;
                8'h99: begin
                    if (enable_reset && operation == OP_NONE)
                        write_enable = 1'b0;
                    enable_reset = 1'b0;
                end
                default: ;
            endcase
            if (command != 8'h66)
                enable_reset = 1'b0;
        end
    endtask

    always @(posedge clk) begin
        if (powered && !cs_n && phase != PHASE_IDLE) begin
            if (rise_time > select_time
                && $realtime - rise_time < ((command == 8'h03 && phase != PHASE_COMMAND) ? T_CLOCK_READ : T_CLOCK_FAST))
                violation("clock faster than the data sheet allows for this command");
            if ($realtime - fall_time < T_CLOCK_HIGH && fall_time > rise_time) begin
                $sformat(message, "clock low for %0.2f ns, under tCL", ($realtime - fall_time) / 1000.0);
                violation(message);
            end
            if (phase == PHASE_COMMAND && bits == 0 && $realtime - select_time < T_SELECT_SETUP)
                violation("first clock too soon after chip select (tSLCH)");
            if ((phase == PHASE_COMMAND || phase == PHASE_ADDRESS || phase == PHASE_DATA_IN)
                && $realtime - data_change < T_DATA_SETUP)
                violation("data changed within the setup time before the clock");
            rise_time = $realtime;
            case (phase)
                PHASE_COMMAND: begin
                    command = {command[6:0], dq[0]};
                    bits = bits + 1;
                    if (bits == 8) begin
                        bits = 0;
                        decode;
                    end
                end
                PHASE_ADDRESS: begin
                    address = {address[22:0], dq[0]};
                    bits = bits + 1;
                    if (bits == 24) begin
                        bits = 0;
                        case (command)
                            8'h03: begin phase = PHASE_DATA_OUT; out_bit = 0; end
                            8'h0B, 8'h3B, 8'h6B: begin phase = PHASE_DUMMY; dummy_clocks = 8; end
                            8'h02, 8'h32: begin
                                phase = PHASE_DATA_IN;
                                lines = needed_lines(command);
                                for (index = 0; index < 256; index = index + 1)
                                    page_loaded[index] = 1'b0;
                            end
                            default: phase = PHASE_DONE;
                        endcase
                    end
                end
                PHASE_DUMMY: begin
                    dummy_clocks = dummy_clocks - 1;
                    if (dummy_clocks == 0) begin
                        phase = PHASE_DATA_OUT;
                        lines = needed_lines(command);
                        out_bit = 0;
                    end
                end
                PHASE_DATA_IN: begin
                    if (lines == 4)
                        in_byte = {in_byte[3:0], dq};
                    else
                        in_byte = {in_byte[6:0], dq[0]};
                    bits = bits + lines;
                    if (bits == 8) begin
                        bits = 0;
                        if (command == 8'h02 || command == 8'h32) begin
                            if (page_loaded[address[7:0]])
                                notes = notes + 1;
                            page[address[7:0]] = in_byte;
                            page_loaded[address[7:0]] = 1'b1;
                            address[7:0] = address[7:0] + 1;
                        end
                        in_bytes = in_bytes + 1;
                    end
                end
                PHASE_DONE: begin
                    if (command != 8'h05 && command != 8'h35)
                        phase = PHASE_IGNORE;
                end
                default: ;
            endcase
        end
    end

    task decode;
        begin
            if (busy && command != 8'h05 && command != 8'h35) begin
                violation("command other than a status read while busy");
                phase = PHASE_IGNORE;
            end else begin
                case (command)
                    8'h06, 8'h04, 8'h66, 8'h99, 8'hC7, 8'h60, 8'hB9, 8'hAB: phase = PHASE_DONE;
                    8'h05, 8'h35, 8'h9F: begin phase = PHASE_DATA_OUT; out_bit = 0; end
                    8'h01, 8'h31: begin phase = PHASE_DATA_IN; lines = 1; end
                    8'h03, 8'h0B, 8'h3B, 8'h6B, 8'h02, 8'h32, 8'h20, 8'h52, 8'hD8: begin
                        phase = PHASE_ADDRESS;
                        if ((command == 8'h6B || command == 8'h32) && !quad_enable)
                            violation("quad command with the QE bit clear");
                    end
                    default: begin
                        violation("unsupported command");
                        $display("qspi_flash: command %02x", command);
                        phase = PHASE_IGNORE;
                    end
                endcase
            end
        end
    endtask

    always @(negedge clk) begin
        if (powered && !cs_n) begin
            if ($realtime - rise_time < T_CLOCK_HIGH) begin
                $sformat(message, "clock high for %0.2f ns, under tCH", ($realtime - rise_time) / 1000.0);
                violation(message);
            end
            fall_time = $realtime;
            if (phase == PHASE_DATA_OUT) begin
                #(T_OUTPUT_VALID);
                if (!cs_n && phase == PHASE_DATA_OUT)
                    drive_next;
            end
        end
    end

    // The master must not change an input line within the hold time after a rising edge.
    always @(dq) begin
        if (powered && !cs_n && (phase == PHASE_COMMAND || phase == PHASE_ADDRESS || phase == PHASE_DATA_IN)
            && $realtime - rise_time < T_DATA_HOLD && $realtime > rise_time && drive == 4'b0000)
            violation("data changed within the hold time after the clock");
    end

endmodule
