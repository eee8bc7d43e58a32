// QSPI NOR flash stand-in
`timescale 1ns/1ps
`default_nettype none

module flash_stand_in #(
    parameter real PROGRAM_TIME    = 20000.0,
    parameter real ERASE_TIME      = 60000.0,
    parameter real STATUS_TIME     = 10000.0,
    parameter real CLOCK_TO_OUTPUT = 7.0,
    parameter real OUTPUT_HOLD     = 1.0,
    parameter real SETUP_TIME      = 3.0,
    parameter real CS_HIGH_TIME    = 50.0
) (
    input  wire       sclk,
    input  wire       cs_n,
    inout  wire [3:0] dq
);

    localparam P_IDLE     = 0;
    localparam P_COMMAND  = 1;
    localparam P_ADDRESS  = 2;
    localparam P_DUMMY    = 3;
    localparam P_QUAD_OUT = 4;
    localparam P_STATUS   = 5;
    localparam P_DATA_IN  = 6;
    localparam P_IGNORE   = 7;
    localparam P_STATUS_IN = 8;

    // Only 0x06, 0x05, 0x35, 0x31, 0x6B, 0x02 and 0xD8 are modelled, with shortened program,
    // erase and status write times. A byte that was never written reads as erased, so the 16 MB
    // array needs no initial fill, which would take about 20 s in Icarus.
    reg [7:0]  mem [0:(1 << 24) - 1];
    reg [7:0]  page_data [0:255];
    reg        page_taken [0:255];

    reg [3:0]  drive_enable = 4'b0000;
    reg [3:0]  drive_value  = 4'b0000;
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : pins
            assign dq[g] = drive_enable[g] ? drive_value[g] : 1'bz;
        end
    endgenerate

    integer    phase = P_IDLE;
    integer    bit_count;
    integer    data_bits;
    reg [7:0]  opcode;
    reg [23:0] address;
    reg [7:0]  shift_in;
    reg [7:0]  out_byte;
    reg        out_high;
    integer    status_bit;
    reg        busy = 1'b0;
    reg        write_enabled = 1'b0;
    integer    operation = 0;
    integer    busy_kind = 0;
    reg [23:0] busy_address;
    realtime   cs_rise_time = -1000.0;
    realtime   d0_change_time = 0.0;

    // figures for the testbench
    integer    errors = 0;
    integer    programs = 0;
    integer    erases = 0;
    integer    reads = 0;
    reg [23:0] last_program_address;
    reg [23:0] last_erase_address;
    integer    tear_seed = 1;

    // Status register 2 holds QE in bit 1 and one-time lock bits above it. With QE clear, D2
    // and D3 stay WP# and HOLD#, so a quad read leaves them to the pull-ups. +qe_clear starts
    // with QE clear, +qe_locked ignores status writes and +status_2=HH sets the other bits.
    reg        quad_enable = 1'b1;
    reg        qe_locked = 1'b0;
    reg [7:0]  status_2_other = 8'h00;
    reg [7:0]  status_2_new;
    integer    status_register = 1;
    integer    status_writes = 0;
    integer    quad_reads_without_qe = 0;

    initial begin
        if ($test$plusargs("qe_clear"))
            quad_enable = 1'b0;
        qe_locked = $test$plusargs("qe_locked");
        if ($value$plusargs("status_2=%h", status_2_other))
            status_2_other = status_2_other & 8'hFD;
    end

    function [7:0] peek;
        input [23:0] a;
        begin
            peek = (^mem[a] === 1'bx) ? 8'hFF : mem[a];
        end
    endfunction

    task poke;
        input [23:0] a;
        input [7:0]  value;
        begin
            mem[a] = value;
        end
    endtask

    function [31:0] peek_word;
        input [23:0] a;
        begin
            peek_word = {peek(a), peek(a + 24'd1), peek(a + 24'd2), peek(a + 24'd3)};
        end
    endfunction

    task poke_word;
        input [23:0] a;
        input [31:0] value;
        begin
            mem[a]         = value[31:24];
            mem[a + 24'd1] = value[23:16];
            mem[a + 24'd2] = value[15:8];
            mem[a + 24'd3] = value[7:0];
        end
    endtask

    task erase_now;
        input [23:0] a;
        integer i;
        begin
            for (i = 0; i < 65536; i = i + 1)
                mem[{a[23:16], 16'd0} + i] = 8'hFF;
        end
    endtask

    task complain;
        input [8*64-1:0] text;
        begin
            errors = errors + 1;
            $display("  flash stand-in: %0s at %0t", text, $realtime);
        end
    endtask

    // chip select
    always @(negedge cs_n) begin
        if ($realtime - cs_rise_time < CS_HIGH_TIME)
            complain("CS# high time too short");
        if (sclk !== 1'b0)
            complain("CS# fell with CCLK high (mode 3 not expected)");
        phase     = P_COMMAND;
        bit_count = 0;
        data_bits = 0;
    end

    always @(posedge cs_n) begin
        cs_rise_time = $realtime;
        drive_enable <= #(OUTPUT_HOLD) 4'b0000;
        if (phase == P_COMMAND && bit_count == 8 && opcode == 8'h06 && !busy)
            write_enabled = 1'b1;
        if (phase == P_DATA_IN && data_bits > 0 && data_bits % 8 == 0 && write_enabled && !busy)
            start_program;
        if (phase == P_ADDRESS && bit_count == 32 && opcode == 8'hD8 && write_enabled && !busy)
            start_erase;
        if (phase == P_STATUS_IN) begin
            if (data_bits != 8)
                complain("status register 2 write not one byte");
            else if (!write_enabled)
                complain("status register 2 write without write enable");
            else if ((shift_in & 8'hFD) != status_2_other)
                complain("status register 2 write changes bits other than QE");
            else if (!busy)
                start_status_write;
        end
        phase = P_IDLE;
    end

    always @(dq[0])
        d0_change_time = $realtime;

    // Sample on the rising edge. D0 carries commands, addresses and page data.
    always @(posedge sclk) begin
        if (!cs_n && phase != P_IDLE) begin
            if ((phase == P_COMMAND || phase == P_ADDRESS || phase == P_DATA_IN)
                && $realtime - d0_change_time < SETUP_TIME)
                complain("D0 setup time violated");
            if (phase == P_QUAD_OUT && dq !== drive_value && drive_value !== 4'bxxxx)
                complain("contention on DQ during a quad read");
            bit_count = bit_count + 1;
            case (phase)
                P_COMMAND: begin
                    shift_in = {shift_in[6:0], dq[0]};
                    if (bit_count == 8) begin
                        opcode = shift_in;
                        if (busy && opcode != 8'h05) begin
                            complain("command other than a status read while busy");
                            phase = P_IGNORE;
                        end
                        else if (opcode == 8'h05 || opcode == 8'h35) begin
                            phase = P_STATUS;
                            status_register = opcode == 8'h35 ? 2 : 1;
                        end else if (opcode == 8'h31)
                            phase = P_STATUS_IN;
                        else if (opcode == 8'h6B || opcode == 8'h02 || opcode == 8'hD8)
                            phase = P_ADDRESS;
                        else if (opcode != 8'h06)
                            phase = P_IGNORE;
                    end
                end
                P_ADDRESS: begin
                    address = {address[22:0], dq[0]};
                    if (bit_count == 32) begin
                        if (opcode == 8'h6B) begin
                            phase = P_DUMMY;
                            reads = reads + 1;
                            if (!quad_enable) begin
                                quad_reads_without_qe = quad_reads_without_qe + 1;
                                complain("quad read with QE clear");
                            end
                        end else if (opcode == 8'h02) begin
                            phase = P_DATA_IN;
                            begin : clear_page
                                integer i;
                                for (i = 0; i < 256; i = i + 1)
                                    page_taken[i] = 1'b0;
                            end
                        end
                    end
                end
                P_STATUS_IN: begin
                    shift_in  = {shift_in[6:0], dq[0]};
                    data_bits = data_bits + 1;
                end
                P_DATA_IN: begin
                    shift_in  = {shift_in[6:0], dq[0]};
                    data_bits = data_bits + 1;
                    if (data_bits % 8 == 0) begin
                        page_data[address[7:0]]  = shift_in;
                        page_taken[address[7:0]] = 1'b1;
                        address[7:0] = address[7:0] + 8'd1;
                    end
                end
                default: ;
            endcase
        end
    end

    // Drive on the falling edge, unknown from the hold time to the clock-to-output time
    always @(negedge sclk) begin
        if (!cs_n) begin
            if (phase == P_DUMMY && bit_count == 40) begin
                phase    = P_QUAD_OUT;
                out_byte = peek(address);
                out_high = 1'b1;
            end
            if (phase == P_QUAD_OUT) begin
                drive_enable <= #(OUTPUT_HOLD) quad_enable ? 4'b1111 : 4'b0011;
                drive_value  <= #(OUTPUT_HOLD) 4'bxxxx;
                drive_value  <= #(CLOCK_TO_OUTPUT) (out_high ? out_byte[7:4] : out_byte[3:0])
                                                    | (quad_enable ? 4'b0000 : 4'b1100);
                if (!out_high) begin
                    address  = address + 24'd1;
                    out_byte = peek(address);
                end
                out_high = !out_high;
            end
            if (phase == P_STATUS && bit_count >= 8) begin
                status_bit = 7 - ((bit_count - 8) % 8);
                drive_enable <= #(OUTPUT_HOLD) 4'b0010;
                drive_value  <= #(OUTPUT_HOLD) 4'bxxxx;
                drive_value  <= #(CLOCK_TO_OUTPUT) {2'b00, status_register == 2
                                                    ? (status_bit == 1 ? quad_enable : status_2_other[status_bit])
                                                    : status_bit == 1 ? write_enabled
                                                    : status_bit == 0 ? busy : 1'b0, 1'b0};
            end
        end
    end

    // program and erase run in the background, a power cut tears them
    reg trace = 1'b0;
    initial trace = $test$plusargs("trace");

    task start_program;
        begin
            if (trace)
                $display("  flash stand-in: program %h at %0t", {address[23:8], 8'd0}, $realtime);
            busy         = 1'b1;
            busy_kind    = 1;
            busy_address = {address[23:8], 8'd0};
            programs     = programs + 1;
            last_program_address = busy_address;
            operation    = operation + 1;
            fork
                finish_operation(operation, PROGRAM_TIME);
            join_none
        end
    endtask

    task start_erase;
        begin
            if (trace)
                $display("  flash stand-in: erase %h at %0t", {address[23:16], 16'd0}, $realtime);
            busy         = 1'b1;
            busy_kind    = 2;
            busy_address = {address[23:16], 16'd0};
            erases       = erases + 1;
            last_erase_address = busy_address;
            operation    = operation + 1;
            fork
                finish_operation(operation, ERASE_TIME);
            join_none
        end
    endtask

    task start_status_write;
        begin
            status_2_new = shift_in;
            status_writes = status_writes + 1;
            busy         = 1'b1;
            busy_kind    = 3;
            operation    = operation + 1;
            fork
                finish_operation(operation, STATUS_TIME);
            join_none
        end
    endtask

    task automatic finish_operation;
        input integer number;
        input real    duration;
        integer i;
        begin
            #(duration);
            if (number == operation && busy) begin
                if (busy_kind == 1) begin
                    for (i = 0; i < 256; i = i + 1)
                        if (page_taken[i])
                            mem[busy_address + i] = peek(busy_address + i) & page_data[i];
                end else if (busy_kind == 3) begin
                    if (!qe_locked)
                        quad_enable = status_2_new[1];
                end else begin
                    erase_now(busy_address);
                end
                busy          = 1'b0;
                write_enabled = 1'b0;
            end
        end
    endtask

    // A cut program clears a random part of its bits, a cut erase sets a random part
    task power_cut;
        integer i;
        reg [7:0] noise;
        begin
            if (busy) begin
                if (busy_kind == 1) begin
                    for (i = 0; i < 256; i = i + 1)
                        if (page_taken[i]) begin
                            noise = $random(tear_seed);
                            mem[busy_address + i] = peek(busy_address + i) & (page_data[i] | noise);
                        end
                end else if (busy_kind == 2) begin
                    for (i = 0; i < 65536; i = i + 1) begin
                        noise = $random(tear_seed);
                        mem[busy_address + i] = peek(busy_address + i) | noise;
                    end
                end
            end
            operation     = operation + 1;
            busy          = 1'b0;
            write_enabled = 1'b0;
            phase         = P_IDLE;
            drive_enable  = 4'b0000;
        end
    endtask

endmodule
