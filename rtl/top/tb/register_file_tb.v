// Register file testbench
`timescale 1ns/1ps
`default_nettype none

module register_file_tb;

    reg clk_host = 1'b0;
    reg clk_core = 1'b0;
    reg clk_link_left = 1'b0;
    reg clk_link_right = 1'b0;
    reg rst_host = 1'b1;
    reg rst_core = 1'b1;
    reg rst_link_left = 1'b1;
    reg rst_link_right = 1'b1;

    real core_half_period = 3.333;
    reg  core_running = 1'b1;

    always #4.0 clk_host = !clk_host;
    always #4.0 clk_link_left = !clk_link_left;
    initial begin
        #1.7;
        forever #4.0 clk_link_right = !clk_link_right;
    end
    always begin
        #(core_half_period);
        if (core_running)
            clk_core = !clk_core;
    end

    // bus
    reg         bus_valid = 1'b0;
    reg         bus_master = 1'b0;
    reg         bus_write = 1'b0;
    reg  [23:0] bus_address = 24'd0;
    reg  [31:0] bus_write_data = 32'd0;
    wire        bus_ready;
    wire [31:0] bus_read_data;
    wire [1:0]  bus_status;

    // unit side
    reg         core_locked = 1'b1;
    reg         link_locked = 1'b1;
    reg         reference_present = 1'b1;
    wire        core_reset_request, link_reset_request;
    wire [19:0] cfg_chi2_cut_6, cfg_chi2_cut_5;
    wire [2:0]  cfg_dup_share;
    wire        bank_write, const_write;
    wire [13:0] bank_address, const_address;
    wire [53:0] bank_data;
    wire [17:0] const_data;
    wire [5:0]  cfg_skew_window_left, cfg_skew_window_right;
    reg  [5:0]  lane_aligned_left = 6'b101010;
    reg  [5:0]  lane_retrain_left = 6'd0;
    reg  [41:0] lane_taps_left = 42'd0;
    wire [11:0] cfg_latency;
    wire        phase_command;
    reg  [6:0]  lane_aligned_right = 7'b1000011;
    reg  [6:0]  lane_retrain_right = 7'd0;
    reg  [48:0] lane_taps_right = 49'd0;
    reg         phased = 1'b1;
    reg         self_phasing = 1'b0;
    reg         frame_sent = 1'b0;
    reg  [17:0] frame_flags = 18'd0;

    // flash and spy units: answer after a set delay, or never
    wire        flash_valid, flash_write, spy_valid, spy_write, port_valid, port_write;
    wire [23:0] flash_address, spy_address, port_address;
    wire [31:0] flash_write_data, spy_write_data, port_write_data;
    reg         flash_ready = 1'b0, spy_ready = 1'b0, port_ready = 1'b0;
    integer     unit_delay = 5;
    integer     unit_wait = 0;
    reg  [23:0] unit_address;
    reg         unit_write;
    reg  [31:0] unit_data;
    integer     unit_accesses = 0;

    always @(posedge clk_host) begin
        flash_ready <= 1'b0;
        spy_ready   <= 1'b0;
        port_ready  <= 1'b0;
        if ((flash_valid || spy_valid || port_valid) && !flash_ready && !spy_ready && !port_ready) begin
            unit_wait = unit_wait + 1;
            if (unit_wait == unit_delay) begin
                unit_wait = 0;
                unit_accesses = unit_accesses + 1;
                unit_address = flash_valid ? flash_address : port_valid ? port_address : spy_address;
                unit_write = flash_valid ? flash_write : port_valid ? port_write : spy_write;
                unit_data = flash_valid ? flash_write_data : port_valid ? port_write_data : spy_write_data;
                flash_ready <= flash_valid;
                spy_ready   <= spy_valid;
                port_ready  <= port_valid;
            end
        end else begin
            unit_wait = 0;
        end
    end

    register_file #(
        .OPERATIONAL (1)
    ) dut (
        .clk_host (clk_host), .rst_host (rst_host),
        .bus_valid (bus_valid), .bus_master (bus_master), .bus_write (bus_write), .bus_address (bus_address),
        .bus_write_data (bus_write_data), .bus_ready (bus_ready), .bus_read_data (bus_read_data),
        .bus_status (bus_status),
        .core_locked (core_locked), .link_locked (link_locked), .reference_present (reference_present),
        .core_reset_request (core_reset_request), .link_reset_request (link_reset_request),
        .phase_command (phase_command),
        .clk_core (clk_core), .rst_core (rst_core),
        .cfg_chi2_cut_6 (cfg_chi2_cut_6), .cfg_chi2_cut_5 (cfg_chi2_cut_5), .cfg_dup_share (cfg_dup_share),
        .bank_write (bank_write), .bank_address (bank_address), .bank_data (bank_data),
        .const_write (const_write), .const_address (const_address), .const_data (const_data),
        .clk_link_left (clk_link_left), .rst_link_left (rst_link_left),
        .cfg_skew_window_left (cfg_skew_window_left), .lane_aligned_left (lane_aligned_left),
        .lane_retrain_left (lane_retrain_left), .lane_taps_left (lane_taps_left),
        .clk_link_right (clk_link_right), .rst_link_right (rst_link_right),
        .cfg_skew_window_right (cfg_skew_window_right), .cfg_latency (cfg_latency),
        .lane_aligned_right (lane_aligned_right), .lane_retrain_right (lane_retrain_right),
        .lane_taps_right (lane_taps_right), .phased (phased), .self_phasing (self_phasing),
        .frame_sent (frame_sent), .frame_flags (frame_flags),
        .flash_valid (flash_valid), .flash_write (flash_write), .flash_address (flash_address),
        .flash_write_data (flash_write_data), .flash_ready (flash_ready),
        .flash_read_data (32'h0F1A5400 | flash_address), .flash_status (2'd0),
        .port_valid (port_valid), .port_write (port_write), .port_address (port_address),
        .port_write_data (port_write_data), .port_ready (port_ready),
        .port_read_data (32'h9047_0000 | port_address), .port_status (2'd0),
        .spy_valid (spy_valid), .spy_write (spy_write), .spy_address (spy_address),
        .spy_write_data (spy_write_data), .spy_ready (spy_ready),
        .spy_read_data (32'h5B000000 | spy_address), .spy_status (2'd1)
    );

    // scoreboard of memory writes
    integer bank_writes = 0, const_writes = 0, phase_commands = 0;
    reg [13:0] last_bank_address;
    reg [53:0] last_bank_data;
    reg [13:0] last_const_address;
    reg [17:0] last_const_data;

    always @(posedge clk_core) begin
        if (bank_write) begin
            bank_writes = bank_writes + 1;
            last_bank_address = bank_address;
            last_bank_data = bank_data;
        end
        if (const_write) begin
            const_writes = const_writes + 1;
            last_const_address = const_address;
            last_const_data = const_data;
        end
    end

    always @(posedge clk_host)
        if (phase_command) phase_commands = phase_commands + 1;

    integer passed = 0, failed = 0;

    task check;
        input        condition;
        input [8*64-1:0] name;
        begin
            if (condition) begin
                passed = passed + 1;
                $display("  ok    %0s", name);
            end else begin
                failed = failed + 1;
                $display("  FAIL  %0s", name);
            end
        end
    endtask

    // One access; every access must end within 400 host cycles
    reg [31:0] read_data;
    reg [1:0]  status;
    integer    cycles;

    task access;
        input        write;
        input [23:0] address;
        input [31:0] data;
        begin
            @(posedge clk_host) #1;
            bus_valid = 1'b1;
            bus_write = write;
            bus_address = address;
            bus_write_data = data;
            cycles = 0;
            @(posedge clk_host) #1;
            while (!bus_ready && cycles < 400) begin
                cycles = cycles + 1;
                @(posedge clk_host) #1;
            end
            read_data = bus_read_data;
            status = bus_status;
            bus_valid = 1'b0;
            if (!bus_ready) begin
                failed = failed + 1;
                $display("  FAIL  access to %h did not end", address);
                status = 2'bxx;
            end
        end
    endtask

    // One frame in link_right with header bits 41:24. The flags are all set around the pulse,
    // so a counter that ignores frame_sent counts them.
    task send_frame;
        input [17:0] flags;
        begin
            @(posedge clk_link_right) #0.5;
            frame_sent = 1'b1;
            frame_flags = flags;
            @(posedge clk_link_right) #0.5;
            frame_sent = 1'b0;
            frame_flags = 18'h3FFFF;
            repeat (8) @(posedge clk_link_right);
        end
    endtask

    // alignment losses, lanes 0 to 5 on the left, 6 to 11 and the sync lane on the right
    task retrain;
        input [12:0] lanes;
        begin
            fork
                begin
                    @(posedge clk_link_left) #0.5 lane_retrain_left = lanes[5:0];
                    @(posedge clk_link_left) #0.5 lane_retrain_left = 6'd0;
                end
                begin
                    @(posedge clk_link_right) #0.5 lane_retrain_right = lanes[12:6];
                    @(posedge clk_link_right) #0.5 lane_retrain_right = 7'd0;
                end
            join
            repeat (8) @(posedge clk_host);
        end
    endtask

    task self_phase;
        begin
            @(posedge clk_link_right) #0.5 self_phasing = 1'b1;
            @(posedge clk_link_right) #0.5 self_phasing = 1'b0;
            repeat (8) @(posedge clk_host);
        end
    endtask

    // expected register values
    function [31:0] frame_count;
        input integer bit_index;
        frame_count = bit_index + 1;
    endfunction

    function [6:0] tap_value;
        input integer lane;
        input integer offset;
        tap_value = (7 * lane + offset) % 128;
    endfunction

    integer n, errors;
    reg [12:0] aligned_all;

    integer before;
    integer sent;
    integer longest, started_timeouts;
    reg [1:0] first_status;
    reg       request_seen;

    initial begin
        $display("register_file_tb: start");
        repeat (10) @(posedge clk_host);
        rst_host = 1'b0;
        repeat (4) @(posedge clk_core);
        rst_core = 1'b0;
        rst_link_left = 1'b0;
        rst_link_right = 1'b0;
        repeat (40) @(posedge clk_host);

        $display("identity and defaults");
        access(0, 24'h000000, 0); check(status == 0 && read_data == 32'h4C315446, "ID");
        access(0, 24'h000004, 0); check(status == 0 && read_data == 32'h8000_0102, "VERSION reads 80000102 in the operational image");
        access(0, 24'h000010, 0); check(read_data == 813, "LATENCY default 813");
        access(0, 24'h000014, 0); check(read_data == 2048, "CHI2_CUT_6 default 2048");
        access(0, 24'h000018, 0); check(read_data == 1536, "CHI2_CUT_5 default 1536");
        access(0, 24'h00001C, 0); check(read_data == 3, "DUP_SHARE default 3");
        access(0, 24'h000020, 0); check(read_data == 16, "SKEW_WINDOW default 16");
        check(cfg_latency == 813 && cfg_chi2_cut_6 == 2048 && cfg_skew_window_left == 16, "defaults reach the units");
        access(0, 24'h00000C, 0); check(read_data == 32'h2F, "STATUS all set, operational image");
        access(0, 24'h000040, 0); check(read_data == {19'd0, 7'b1000011, 6'b101010}, "LANE_ALIGNED");

        $display("configuration crossings");
        access(1, 24'h000010, 700); check(status == 0, "write LATENCY");
        access(1, 24'h000014, 20'hABCDE); access(1, 24'h00001C, 5); access(1, 24'h000020, 9);
        access(0, 24'h000010, 0); check(read_data == 700, "LATENCY reads back");
        repeat (10) @(posedge clk_host);
        check(cfg_latency == 700, "LATENCY reaches link_right");
        check(cfg_chi2_cut_6 == 20'hABCDE && cfg_dup_share == 5, "cuts reach the core");
        check(cfg_skew_window_left == 9 && cfg_skew_window_right == 9, "skew window reaches both sides");
        rst_core = 1'b1; repeat (5) @(posedge clk_core); rst_core = 1'b0; repeat (6) @(posedge clk_core);
        check(cfg_chi2_cut_6 == 20'hABCDE, "configuration kept over a core reset");

        $display("address decoding");
        access(0, 24'h000028, 0); check(status == 3, "unmapped read is a bad address");
        access(0, 24'h000064, 0); check(status == 3, "past SELF_PHASINGS is a bad address");
        access(0, 24'h0000F4, 0); check(status == 3, "past LANE_RETRAINS[12] is a bad address");
        access(0, 24'h000134, 0); check(status == 3, "past LANE_TAPS[12] is a bad address");
        access(0, 24'h000102, 0); check(status == 3, "unaligned LANE_TAPS is a bad address");
        access(1, 24'h000100, 1); check(status == 3, "write to LANE_TAPS is a bad address");
        access(1, 24'h0000C0, 1); check(status == 3, "write to LANE_RETRAINS is a bad address");

        $display("scratch");
        access(0, 24'h000024, 0); check(status == 0 && read_data == 0, "SCRATCH starts at zero");
        access(1, 24'h000024, 32'hDEADBEEF); check(status == 0, "write SCRATCH");
        access(0, 24'h000024, 0); check(status == 0 && read_data == 32'hDEADBEEF, "SCRATCH reads back");
        access(1, 24'h000000, 1); check(status == 3, "write to ID is a bad address");
        access(0, 24'h100000, 0); check(status == 3, "bank read is a bad address");
        access(1, 24'h100000 + 8 * 14336, 0); check(status == 3, "bank index 14336 is a bad address");
        access(1, 24'h200002, 0); check(status == 3, "unaligned constant is a bad address");
        access(1, 24'h400000, 0); check(status == 3, "unmapped memory is a bad address");

        $display("memory writes");
        before = bank_writes;
        access(1, 24'h100000 + 8 * 5, 32'h89ABCDEF); check(status == 0, "bank low word");
        check(bank_writes == before, "low word alone writes nothing");
        access(1, 24'h100000 + 8 * 5 + 4, 32'hFFF12345); check(status == 0, "bank high word");
        repeat (4) @(posedge clk_core);
        check(bank_writes == before + 1 && last_bank_address == 5 && last_bank_data == {22'h312345, 32'h89ABCDEF},
              "pattern 5 written once");
        access(1, 24'h100000 + 8 * 14335 + 4, 32'h1); repeat (4) @(posedge clk_core);
        check(status == 0 && last_bank_address == 14335, "last pattern");
        before = const_writes;
        access(1, 24'h200000 + 4 * (128 * 3 + 7), 32'hFFF2ABCD); repeat (4) @(posedge clk_core);
        check(status == 0 && const_writes == before + 1 && last_const_address == 391 && last_const_data == 18'h2ABCD,
              "constant 7 of set 3");

        $display("bank writes of both masters interleaved");
        bus_master = 1'b0; access(1, 24'h100000 + 8 * 20, 32'h11111111);
        bus_master = 1'b1; access(1, 24'h100000 + 8 * 21, 32'h22222222);
        bus_master = 1'b0; access(1, 24'h100000 + 8 * 20 + 4, 32'h000AAAAA); repeat (4) @(posedge clk_core);
        check(status == 0 && last_bank_address == 20 && last_bank_data == {22'h0AAAAA, 32'h11111111},
              "host pattern keeps its low half over a loader low half");
        bus_master = 1'b1; access(1, 24'h100000 + 8 * 21 + 4, 32'h000BBBBB); repeat (4) @(posedge clk_core);
        check(status == 0 && last_bank_address == 21 && last_bank_data == {22'h0BBBBB, 32'h22222222},
              "loader pattern keeps its low half over a host low half");
        bus_master = 1'b1; access(1, 24'h100000 + 8 * 22, 32'h33333333);
        bus_master = 1'b0; access(1, 24'h100000 + 8 * 23, 32'h44444444);
        bus_master = 1'b1; access(1, 24'h100000 + 8 * 22 + 4, 32'h000CCCCC); repeat (4) @(posedge clk_core);
        check(status == 0 && last_bank_address == 22 && last_bank_data == {22'h0CCCCC, 32'h33333333},
              "loader pattern first, host low half in between");
        bus_master = 1'b0; access(1, 24'h100000 + 8 * 23 + 4, 32'h000DDDDD); repeat (4) @(posedge clk_core);
        check(status == 0 && last_bank_address == 23 && last_bank_data == {22'h0DDDDD, 32'h44444444},
              "host pattern second, loader low half in between");

        $display("core domain in reset");
        rst_core = 1'b1; repeat (4) @(posedge clk_host);
        before = bank_writes;
        access(1, 24'h100004, 32'h1); check(status == 1 && cycles < 10, "write to a core in reset ends at once with status 1");
        rst_core = 1'b0;
        access(1, 24'h100004, 32'h2);
        repeat (4) @(posedge clk_core);
        check((status == 0 && bank_writes == before + 1) || (status == 1 && bank_writes == before),
              "access in the first cycle after the core reset ends");
        repeat (20) @(posedge clk_host);
        before = bank_writes;
        access(1, 24'h100004, 32'h3); repeat (4) @(posedge clk_core);
        check(status == 0 && bank_writes == before + 1 && last_bank_data[53:32] == 3, "write after the core reset");

        $display("core clock absent");
        core_running = 1'b0;
        repeat (4) @(posedge clk_host);
        before = bank_writes;
        access(1, 24'h100004, 32'h4); check(status == 2, "write to a stopped core times out");
        check(cycles < 140, "timeout within 140 host cycles");
        access(1, 24'h100004, 32'h5); check(status == 1 && cycles < 10, "next write sees the crossing in reset");
        access(0, 24'h000000, 0); check(status == 0 && read_data == 32'h4C315446, "host registers still answer");
        core_running = 1'b1;
        repeat (30) @(posedge clk_host);
        check(bank_writes == before, "the timed-out write never lands late");
        access(1, 24'h100004, 32'h6); repeat (4) @(posedge clk_core);
        check(status == 0 && bank_writes == before + 1 && last_bank_data[53:32] == 6, "write after the clock returns");

        $display("window write bound");
        // Stop the core clock as soon as the crossing has released the previous write, so that
        // the next write waits for it and then times out. Slower clocks make the wait longer.
        longest = 0;
        started_timeouts = 0;
        for (n = 0; n < 16; n = n + 1) begin
            core_half_period = 2.0 + 3.0 * n;
            access(1, 24'h100004, 32'h20 + n);
            first_status = status;
            request_seen = 1'b0;
            fork
                access(1, 24'h100004, 32'h40 + n);
                begin
                    wait (bus_valid);
                    while (dut.memory_crossing.state != 3'd0 && bus_valid) @(posedge clk_host);
                    core_running = 1'b0;
                end
                begin
                    wait (bus_valid);
                    while (bus_valid) begin
                        @(posedge clk_host);
                        if (dut.memory_crossing.state == 3'd1) request_seen = 1'b1;
                    end
                end
            join
            $display("        core half period %0.2f ns: %0d host cycles, status %0d, %0s",
                     core_half_period, cycles, status, request_seen ? "crossing started" : "crossing busy");
            if (first_status != 0) $display("        the first write ended with status %0d", first_status);
            if (cycles > longest) longest = cycles;
            if (request_seen && status == 2) started_timeouts = started_timeouts + 1;
            core_half_period = 3.333;
            core_running = 1'b1;
            repeat (60) @(posedge clk_host);
        end
        check(longest <= 128, "every window write ends within 128 host cycles of its take");
        check(started_timeouts > 0, "a write that waited and then timed out was among them");
        access(1, 24'h100004, 32'h60); repeat (4) @(posedge clk_core);
        check(status == 0 && last_bank_data[53:32] == 32'h60, "write after the bound test");

        $display("late acknowledge");
        core_half_period = 400.0;
        repeat (2) @(posedge clk_core);
        before = bank_writes;
        access(1, 24'h100004, 32'h7); check(status == 2, "slow core times out");
        core_half_period = 3.333;
        repeat (300) @(posedge clk_host);
        access(1, 24'h100004, 32'h8); repeat (4) @(posedge clk_core);
        check(status == 0 && last_bank_data[53:32] == 8, "next write completes with its own acknowledge");
        check(bank_writes == before + 1 || bank_writes == before + 2, "at most the cancelled write and the new one");

        $display("core reset during a request");
        core_half_period = 200.0;
        repeat (2) @(posedge clk_core);
        fork
            access(1, 24'h100004, 32'h9);
            begin
                repeat (20) @(posedge clk_host);
                rst_core = 1'b1;
            end
        join
        check(status == 1, "request cancelled with status 1");
        core_half_period = 3.333;
        repeat (10) @(posedge clk_core);
        rst_core = 1'b0;
        repeat (30) @(posedge clk_host);
        before = bank_writes;
        access(1, 24'h100004, 32'hA); repeat (4) @(posedge clk_core);
        check(status == 0 && bank_writes == before + 1 && last_bank_data[53:32] == 10, "write after the cancelled one");

        $display("host reset during a request");
        core_half_period = 200.0;
        repeat (2) @(posedge clk_core);
        @(posedge clk_host) #1;
        bus_valid = 1'b1; bus_write = 1'b1; bus_address = 24'h100004; bus_write_data = 32'hB;
        repeat (20) @(posedge clk_host);
        #1 bus_valid = 1'b0;
        send_frame(18'd0);
        self_phase;
        retrain(13'h1001);
        repeat (10) @(posedge clk_host);
        rst_host = 1'b1;
        core_half_period = 3.333;
        repeat (5) @(posedge clk_host);
        rst_host = 1'b0;
        access(0, 24'h000010, 0); check(status == 0 && read_data == 700, "host reset keeps LATENCY");
        access(0, 24'h000014, 0); check(read_data == 20'hABCDE, "host reset keeps CHI2_CUT_6");
        access(0, 24'h00001C, 0); check(read_data == 5, "host reset keeps DUP_SHARE");
        access(0, 24'h000020, 0); check(read_data == 9, "host reset keeps SKEW_WINDOW");
        access(0, 24'h000024, 0); check(read_data == 32'hDEADBEEF, "host reset keeps SCRATCH");
        check(cfg_latency == 700 && cfg_chi2_cut_6 == 20'hABCDE && cfg_skew_window_left == 9
              && cfg_skew_window_right == 9, "units keep their configuration over a host reset");
        access(0, 24'h000044, 0); check(read_data == 0, "host reset clears EVENTS");
        access(0, 24'h000060, 0); check(read_data == 0, "host reset clears SELF_PHASINGS");
        access(0, 24'h0000C0, 0); check(read_data == 0, "host reset clears LANE_RETRAINS[0]");
        access(0, 24'h0000F0, 0); check(read_data == 0, "host reset clears LANE_RETRAINS[12]");
        access(0, 24'h00000C, 0); check(read_data[4] == 1'b1, "host reset keeps SELF_PHASED");
        repeat (40) @(posedge clk_host);
        before = bank_writes;
        access(1, 24'h100004, 32'hC); repeat (4) @(posedge clk_core);
        check(status == 0 && bank_writes == before + 1 && last_bank_data[53:32] == 12, "write after the host reset");

        $display("frame counters");
        access(1, 24'h000008, 32'h4);
        // flag bit b of the header is set in the first b + 1 of 20 frames
        for (n = 0; n < 20; n = n + 1)
            send_frame(18'h3FFFF << n);
        repeat (10) @(posedge clk_host);
        access(0, 24'h000044, 0); check(status == 0 && read_data == 20, "EVENTS counts every frame");
        access(0, 24'h000048, 0); check(read_data == frame_count(15), "ROAD_OVERFLOWS counts road_ovf");
        access(0, 24'h00004C, 0); check(read_data == frame_count(16), "COMBINATION_OVERFLOWS counts comb_ovf");
        access(0, 24'h000050, 0); check(read_data == frame_count(17), "TRACK_OVERFLOWS counts track_ovf");
        access(0, 24'h000054, 0); check(read_data == frame_count(12), "LATE_FRAMES counts late");
        access(0, 24'h000058, 0); check(read_data == frame_count(14), "RESET_FRAMES counts reset");
        access(0, 24'h00005C, 0); check(read_data == frame_count(13), "SYNC_ERRORS counts sync_err");
        errors = 0;
        for (n = 0; n < 12; n = n + 1) begin
            access(0, 24'h000080 + 4 * n, 0);
            if (status != 0 || read_data != frame_count(n)) begin
                errors = errors + 1;
                $display("        LANE_ERRORS[%0d] is %0d, expected %0d", n, read_data, frame_count(n));
            end
        end
        check(errors == 0, "LANE_ERRORS[i] counts bad_lanes bit i");
        access(0, 24'h0000B0, 0); check(status == 3, "past LANE_ERRORS[11] is a bad address");
        access(0, 24'h000060, 0); check(status == 0 && read_data == 0, "SELF_PHASINGS zero without self-phasing");
        access(1, 24'h000008, 32'h4);
        access(0, 24'h000044, 0); check(read_data == 0, "CLEAR_COUNTERS clears EVENTS");
        access(0, 24'h0000AC, 0); check(read_data == 0, "CLEAR_COUNTERS clears LANE_ERRORS[11]");

        $display("lane retrains");
        // lane i loses its alignment i + 1 times
        for (n = 0; n < 13; n = n + 1)
            retrain(13'h1FFF << n);
        repeat (10) @(posedge clk_host);
        errors = 0;
        for (n = 0; n < 13; n = n + 1) begin
            access(0, 24'h0000C0 + 4 * n, 0);
            if (status != 0 || read_data != n + 1) begin
                errors = errors + 1;
                $display("        LANE_RETRAINS[%0d] is %0d with status %0d, expected %0d", n, read_data, status, n + 1);
            end
        end
        check(errors == 0, "LANE_RETRAINS[i] counts the losses of lane i, sync lane at 12");
        access(0, 24'h000044, 0); check(read_data == 0, "retrains are not counted as frames");
        access(1, 24'h000008, 32'h4);
        access(0, 24'h0000F0, 0); check(read_data == 0, "CLEAR_COUNTERS clears LANE_RETRAINS[12]");

        $display("lane taps");
        for (n = 0; n < 6; n = n + 1)
            lane_taps_left[7 * n +: 7] = tap_value(n, 3);
        for (n = 6; n < 13; n = n + 1)
            lane_taps_right[7 * (n - 6) +: 7] = tap_value(n, 3);
        aligned_all = {lane_aligned_right, lane_aligned_left};
        repeat (4) @(posedge clk_host);
        errors = 0;
        for (n = 0; n < 13; n = n + 1) begin
            access(0, 24'h000100 + 4 * n, 0);
            if (status != 0 || read_data != {23'd0, aligned_all[n], 1'b0, tap_value(n, 3)}) begin
                errors = errors + 1;
                $display("        LANE_TAPS[%0d] is %h with status %0d", n, read_data, status);
            end
        end
        check(errors == 0, "LANE_TAPS[i] holds the tap and aligned flag of lane i");
        for (n = 0; n < 6; n = n + 1)
            lane_taps_left[7 * n +: 7] = tap_value(n, 100);
        for (n = 6; n < 13; n = n + 1)
            lane_taps_right[7 * (n - 6) +: 7] = tap_value(n, 100);
        lane_aligned_left = 6'b010101; lane_aligned_right = 7'b0111100;
        aligned_all = {lane_aligned_right, lane_aligned_left};
        repeat (4) @(posedge clk_host);
        errors = 0;
        for (n = 0; n < 13; n = n + 1) begin
            access(0, 24'h000100 + 4 * n, 0);
            if (status != 0 || read_data != {23'd0, aligned_all[n], 1'b0, tap_value(n, 100)}) begin
                errors = errors + 1;
                $display("        LANE_TAPS[%0d] is %h with status %0d", n, read_data, status);
            end
        end
        check(errors == 0, "LANE_TAPS follows new taps and flags");
        lane_aligned_left = 6'b101010; lane_aligned_right = 7'b1000011;

        $display("self-phasing");
        access(1, 24'h000008, 32'h1); repeat (4) @(posedge clk_host);
        access(0, 24'h00000C, 0); check(read_data[5:4] == 2'b10, "STATUS SELF_PHASED clear, operational image set");
        self_phase;
        self_phase;
        access(0, 24'h000060, 0); check(read_data == 2, "SELF_PHASINGS counts every self-phasing");
        access(0, 24'h00000C, 0); check(read_data[4] && read_data[5], "STATUS SELF_PHASED set");
        access(1, 24'h000008, 32'h1);
        access(0, 24'h00000C, 0); check(!read_data[4], "RUN_START clears SELF_PHASED");
        access(0, 24'h000060, 0); check(read_data == 2, "RUN_START keeps SELF_PHASINGS");
        self_phase;
        access(0, 24'h00000C, 0); check(read_data[4], "SELF_PHASED set again");
        access(1, 24'h000008, 32'h2);
        access(0, 24'h00000C, 0); check(!read_data[4], "REPHASE clears SELF_PHASED");
        access(1, 24'h000008, 32'h4);
        access(0, 24'h000060, 0); check(read_data == 0, "CLEAR_COUNTERS clears SELF_PHASINGS");

        $display("counter sweep");
        // Pulse every fourth cycle while the host reads the same counter back to back. A read
        // may miss the two pulses still in the crossing, never more.
        sent = 0;
        fork
            for (n = 0; n < 60; n = n + 1) begin
                @(posedge clk_link_right) #0.5 self_phasing = 1'b1;
                @(posedge clk_link_right) #0.5 self_phasing = 1'b0;
                sent = sent + 1;
                repeat (2) @(posedge clk_link_right);
            end
            begin
                errors = 0;
                repeat (80) begin
                    before = sent;
                    access(0, 24'h000060, 0);
                    if (status != 0 || read_data + 2 < before || read_data > sent) begin
                        errors = errors + 1;
                        $display("        SELF_PHASINGS is %0d, %0d to %0d pulses sent", read_data, before, sent);
                    end
                end
            end
        join
        repeat (10) @(posedge clk_host);
        access(0, 24'h000060, 0);
        check(errors == 0 && read_data == 60, "SELF_PHASINGS keeps up with a pulse every fourth cycle");
        access(1, 24'h000008, 32'h4);

        $display("source resets");
        // leave the toggles high, so a reset that cleared them would count
        send_frame(18'h00001);
        retrain(13'h0001);
        self_phase;
        rst_core = 1'b1; rst_link_left = 1'b1; rst_link_right = 1'b1;
        repeat (10) @(posedge clk_core);
        rst_core = 1'b0; rst_link_left = 1'b0; rst_link_right = 1'b0;
        repeat (10) @(posedge clk_host);
        access(0, 24'h000044, 0); check(read_data == 1, "a link reset is not counted as a frame");
        access(0, 24'h000080, 0); check(read_data == 1, "a link reset is not counted as a lane error");
        access(0, 24'h0000C0, 0); check(read_data == 1, "a link reset is not counted as a retrain");
        access(0, 24'h000060, 0); check(read_data == 1, "a link reset is not counted as a self-phasing");
        @(posedge clk_link_right) #0.5 rst_link_right = 1'b1; frame_sent = 1'b1; frame_flags = 18'h3FFFF;
        @(posedge clk_link_right) #0.5 frame_sent = 1'b0;
        @(posedge clk_link_right) #0.5 rst_link_right = 1'b0;
        repeat (10) @(posedge clk_host);
        access(0, 24'h000044, 0); check(read_data == 1, "a frame pulse during a link reset is not counted");

        $display("commands");
        before = phase_commands;
        access(1, 24'h000008, 32'h1); repeat (4) @(posedge clk_host);
        check(phase_commands == before + 1, "RUN_START gives one phase command");
        access(1, 24'h000008, 32'h2); repeat (4) @(posedge clk_host);
        check(phase_commands == before + 2, "REPHASE gives one phase command");
        access(1, 24'h000008, 32'h8);
        @(posedge clk_host); @(posedge clk_host);
        check(core_reset_request && !link_reset_request, "CORE_RESET requests a core reset alone");
        repeat (20) @(posedge clk_host);
        check(!core_reset_request, "core reset request ends by itself");
        access(1, 24'h000008, 32'h10);
        @(posedge clk_host); @(posedge clk_host);
        check(link_reset_request && !core_reset_request, "LINK_RESET requests a link reset");
        access(0, 24'h000008, 0); check(status == 3, "CONTROL read is a bad address");
        core_locked = 1'b0; reference_present = 1'b0;
        access(0, 24'h00000C, 0); check(read_data == 32'h25, "STATUS follows lock and reference");


        $display("flash and spy ports");
        access(0, 24'h000308, 0);
        check(status == 0 && read_data == 32'h0F1A5708 && !unit_write && unit_address == 24'h000308,
              "FLASH_STATUS read reaches the flash unit");
        access(1, 24'h000400, 32'h12345678);
        check(status == 0 && unit_write && unit_address == 24'h000400 && unit_data == 32'h12345678,
              "FLASH_BUFFER write reaches the flash unit");
        access(0, 24'h300010, 0);
        check(status == 1 && read_data == 32'h5B300010, "spy window read returns the spy unit's status");
        access(1, 24'h00020C, 3);
        check(unit_write && unit_address == 24'h00020C, "SPY_RELEASE reaches the spy unit");
        unit_delay = 1000;
        before = unit_accesses;
        access(0, 24'h000314, 0);
        check(status == 2 && cycles < 130, "a unit that does not answer ends with a timeout");
        unit_delay = 5;
        access(0, 24'h000000, 0); check(status == 0 && read_data == 32'h4C315446, "next access after a timeout");
        access(0, 24'h000504, 0);
        check(status == 0 && read_data == 32'h90470504, "host port register read reaches the host port");
        access(0, 24'h000600, 0); check(status == 3, "past the host port registers is a bad address");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #2000000;
        $display("register_file_tb: FAIL, time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
