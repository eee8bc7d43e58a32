// Spy unit testbench
`timescale 1ps/1fs
`default_nettype none

module spy_tb;

`ifndef RING_BITS
    `define RING_BITS 12
`endif
    localparam RING_BITS = `RING_BITS;
    localparam RING = 1 << RING_BITS;
    localparam STREAM_WORDS = 600000;
    localparam MAX_EVENTS = 40000;
    localparam RECORD_WORDS = 8000;

    // Clocks, all asynchronous to each other
    reg clk_host = 1'b0, clk_core = 1'b0, clk_link = 1'b0, clk_sdram = 1'b0, clk_sdram_pin = 1'b0;
    always #4000 clk_host = !clk_host;
    always #3333 clk_core = !clk_core;
    always #4020 clk_link = !clk_link;
    always #5000 clk_sdram = !clk_sdram;
    always @(clk_sdram) clk_sdram_pin <= #5000 clk_sdram;

    reg rst_host = 1'b1, rst_core = 1'b1, rst_link = 1'b1, rst_sdram = 1'b1;

    // Device
    reg         spy_valid = 1'b0, spy_write = 1'b0;
    reg  [23:0] spy_address = 24'd0;
    reg  [31:0] spy_write_data = 32'd0;
    wire        spy_ready;
    wire [31:0] spy_read_data;
    wire [1:0]  spy_status;
    reg  [5:0]  layer_read = 6'd0;
    reg  [197:0] layer_data = 198'd0;
    reg         frame_word_valid = 1'b0, frame_word_last = 1'b0;
    reg  [63:0] frame_word = 64'd0;
    wire        sdram_clk, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm;
    wire [11:0] sdram_a;
    wire [1:0]  sdram_ba;
    wire [31:0] sdram_dq;

    spy_unit #(.RING_BITS(RING_BITS)) dut (
        .clk_host (clk_host), .rst_host (rst_host),
        .spy_valid (spy_valid), .spy_write (spy_write), .spy_address (spy_address),
        .spy_write_data (spy_write_data), .spy_ready (spy_ready), .spy_read_data (spy_read_data),
        .spy_status (spy_status),
        .clk_core (clk_core), .rst_core (rst_core), .layer_read (layer_read), .layer_data (layer_data),
        .clk_link (clk_link), .rst_link (rst_link), .frame_word_valid (frame_word_valid),
        .frame_word (frame_word), .frame_word_last (frame_word_last),
        .clk_sdram (clk_sdram), .clk_sdram_pin (clk_sdram_pin), .rst_sdram (rst_sdram),
        .sdram_clk (sdram_clk), .sdram_a (sdram_a), .sdram_ba (sdram_ba), .sdram_ras_n (sdram_ras_n),
        .sdram_cas_n (sdram_cas_n), .sdram_we_n (sdram_we_n), .sdram_dqm (sdram_dqm), .sdram_dq (sdram_dq)
    );

    // Board: 4 ns from the I/O registers to the part, clock included, and 1 ns back
    wire [11:0] ram_a;
    wire [1:0]  ram_ba;
    wire        ram_clk, ram_ras_n, ram_cas_n, ram_we_n, ram_dqm, ram_fpga_drives;
    wire [31:0] ram_dq_in, ram_dq_out;
    wire        ram_dq_enable;
    wire        fpga_drives = !dut.phy.dq[0].off;
    wire        ram_restart;

    // the commands in flight when the sdram domain is reset still reach the part
    assign #100000 ram_restart = rst_sdram;

    assign #4000 {ram_clk, ram_a, ram_ba, ram_ras_n, ram_cas_n, ram_we_n, ram_dqm} =
        {sdram_clk, sdram_a, sdram_ba, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm};
    assign #4000 ram_dq_in = sdram_dq;
    assign #4000 ram_fpga_drives = fpga_drives;
    wire [31:0] returned_dq;
    wire        returned_enable;
    assign #1000 returned_dq = ram_dq_out;
    assign #1000 returned_enable = ram_dq_enable;
    assign sdram_dq = returned_enable ? returned_dq : 32'bz;

    sdram_model ram (
        .clk (ram_clk), .a (ram_a), .ba (ram_ba), .ras_n (ram_ras_n), .cas_n (ram_cas_n),
        .we_n (ram_we_n), .dqm (ram_dqm), .dq_in (ram_dq_in), .fpga_drives (ram_fpga_drives),
        .restart (ram_restart),
        .dq_out (ram_dq_out), .dq_enable (ram_dq_enable)
    );

    // Inputs and expected records from the model
    reg [31:0] stream [0:STREAM_WORDS-1];
    reg [31:0] plan [0:9];
    reg [31:0] records [0:RECORD_WORDS-1];
    integer    event_start [0:MAX_EVENTS];
    integer    event_count;
    integer    failures = 0;
    integer    checks = 0;

    task fail;
        input [8*100-1:0] message;
        begin
            failures = failures + 1;
            if (failures <= 30)
                $display("spy_tb: FAIL at %0t ns: %0s", $time / 1000, message);
            if ($test$plusargs("stop")) begin
                $display("spy_tb: FAIL");
                $finish;
            end
        end
    endtask

    integer k, position;
    reg [8*200-1:0] cases;
    initial begin
        if (!$value$plusargs("cases=%s", cases)) cases = "build/spy/cases";
        $readmemh({cases, "/events.hex"}, stream);
        $readmemh({cases, "/plan.hex"}, plan);
        $readmemh({cases, "/records.hex"}, records);
        position = 0;
        event_count = plan[0] + plan[2] + plan[4] + plan[6] + plan[8];
        for (k = 0; k < event_count; k = k + 1) begin
            event_start[k] = position;
            position = position + 8 + stream[position + 2] + stream[position + 3] + stream[position + 4]
                     + stream[position + 5] + stream[position + 6] + stream[position + 7];
            position = position + 1 + 2 * stream[position];
        end
        event_start[event_count] = position;
        $display("spy_tb: %0d events, %0d stream words, ring of %0d records", event_count, position, RING);
    end

    // Event release: an event's inputs become available at its period
    integer released = 0;
    integer release_limit = 0;
    real    period_ns = 5000.0;
    real    frame_delay_ns = 6500.0;
    real    release_time [0:MAX_EVENTS];

    always begin
        #(period_ns * 1000.0);
        if (released < release_limit) begin
            release_time[released] = $realtime / 1000.0;
            released = released + 1;
        end
    end

    // Layer feeders: random gaps, and a layer takes the end word of event k only when every
    // layer has taken that of event k - 1, as the stub path does
    integer taken_end [0:5];
    integer stub_index [0:5];
    integer l, m, slowest, base, count_before;
    reg [31:0] random_word;

    initial begin
        for (l = 0; l < 6; l = l + 1) begin
            taken_end[l] = 0;
            stub_index[l] = 0;
        end
    end

    always @(posedge clk_core) begin
        layer_read <= 6'd0;
        slowest = taken_end[0];
        for (m = 1; m < 6; m = m + 1)
            if (taken_end[m] < slowest) slowest = taken_end[m];
        for (l = 0; l < 6; l = l + 1) begin
            random_word = $random;
            if (taken_end[l] < released && random_word[1:0] != 2'd0 && !rst_core) begin
                base = event_start[taken_end[l]];
                count_before = 0;
                for (m = 0; m < l; m = m + 1)
                    count_before = count_before + stream[base + 2 + m];
                if (stub_index[l] < stream[base + 2 + l]) begin
                    layer_read[l] <= 1'b1;
                    layer_data[33*l +: 33] <= {1'b0, stream[base + 8 + count_before + stub_index[l]]};
                    stub_index[l] = stub_index[l] + 1;
                end else if (taken_end[l] <= slowest) begin
                    layer_read[l] <= 1'b1;
                    layer_data[33*l +: 33] <= {1'b1, stream[base][15:0], 14'd0,
                                               stream[base + 1][2*l + 1], stream[base + 1][2*l]};
                    taken_end[l] = taken_end[l] + 1;
                    stub_index[l] = 0;
                end
            end
        end
    end

    // Output frames, one word per link cycle, frame_delay after the event's period
    integer framed = 0;
    integer frame_word_index = 0;
    integer frame_base, frame_words;

    always @(posedge clk_link) begin
        frame_word_valid <= 1'b0;
        frame_word_last  <= 1'b0;
        if (framed < released && $realtime / 1000.0 >= release_time[framed] + frame_delay_ns && !rst_link) begin
            frame_base = event_start[framed + 1] - 1;
            frame_base = event_start[framed];
            frame_base = frame_base + 8 + stream[frame_base + 2] + stream[frame_base + 3] + stream[frame_base + 4]
                       + stream[frame_base + 5] + stream[frame_base + 6] + stream[frame_base + 7];
            frame_words = stream[frame_base];
            frame_word_valid <= 1'b1;
            frame_word <= {stream[frame_base + 1 + 2 * frame_word_index], stream[frame_base + 2 + 2 * frame_word_index]};
            frame_word_last <= frame_word_index == frame_words - 1;
            if (frame_word_index == frame_words - 1) begin
                frame_word_index = 0;
                framed = framed + 1;
            end else begin
                frame_word_index = frame_word_index + 1;
            end
        end
    end

    // Register accesses as the register file makes them
    integer longest_access = 0;
    integer accesses = 0;
    reg [31:0] value;
    reg [1:0]  status;

    task access;
        input        write;
        input [23:0] address;
        input [31:0] data;
        integer cycles;
        begin
            @(posedge clk_host);
            spy_valid <= 1'b1;
            spy_write <= write;
            spy_address <= address;
            spy_write_data <= data;
            cycles = 0;
            @(posedge clk_host);
            while (!spy_ready) begin
                cycles = cycles + 1;
                @(posedge clk_host);
            end
            spy_valid <= 1'b0;
            value = spy_read_data;
            status = spy_status;
            accesses = accesses + 1;
            if (cycles > longest_access) longest_access = cycles;
            if (cycles >= 120) fail("access took 120 host cycles or more");
        end
    endtask

    task expect_access;
        input        write;
        input [23:0] address;
        input [31:0] data;
        input [1:0]  expected_status;
        input [31:0] expected_value;
        input        check_value;
        begin
            access(write, address, data);
            checks = checks + 1;
            if (status !== expected_status || (check_value && value !== expected_value)) begin
                $display("spy_tb: access %0s 0x%06x: status %0d value 0x%08x, expected status %0d value 0x%08x",
                         write ? "write" : "read", address, status, value, expected_status, expected_value);
                fail("register access");
            end
        end
    endtask

    // Expected records: run, ring index, length, words
    function integer record_offset;
        input integer run;
        input integer number;
        integer p, n;
        begin
            p = 0;
            n = 0;
            record_offset = -1;
            while (records[p] !== 32'hFFFFFFFF && record_offset < 0) begin
                if (records[p] == run && n == number)
                    record_offset = p;
                if (records[p] == run)
                    n = n + 1;
                p = p + 3 + records[p + 2];
            end
        end
    endfunction

    function [31:0] memory_word;
        input integer index;
        input integer word;
        reg [9:0]  w;
        reg [11:0] r;
        begin
            w = word[9:0];
            r = index[11:0];
            memory_word = ram.memory[{w[9:8], r, w[7:0]}];
        end
    endfunction

    function integer record_count;
        input integer run;
        integer p;
        begin
            p = 0;
            record_count = 0;
            while (records[p] !== 32'hFFFFFFFF) begin
                if (records[p] == run)
                    record_count = record_count + 1;
                p = p + 3 + records[p + 2];
            end
        end
    endfunction

    task check_records;
        input integer run;
        input integer first;
        input integer count;
        integer n, p, w, bad;
        begin
            for (n = first; n < first + count; n = n + 1) begin
                p = record_offset(run, n);
                checks = checks + 1;
                if (p < 0) begin
                    fail("no expected record");
                end else begin
                    bad = 0;
                    for (w = 0; w < records[p + 2]; w = w + 1)
                        if (memory_word(records[p + 1], w) !== records[p + 3 + w]) begin
                            if (bad < 3)
                                $display("spy_tb: record %0d word %0d is 0x%08x, model 0x%08x",
                                         records[p + 1], w, memory_word(records[p + 1], w), records[p + 3 + w]);
                            bad = bad + 1;
                        end
                    if (bad != 0) fail("record differs from the model");
                end
            end
        end
    endtask

    task window_check;
        input integer run;
        input integer number;
        input integer first_word;
        input integer words;
        integer p, w;
        begin
            p = record_offset(run, number);
            expect_access(1'b1, 24'h000214, records[p + 1], 2'd0, 32'd0, 1'b0);
            for (w = first_word; w < first_word + words && w < records[p + 2]; w = w + 1)
                expect_access(1'b0, 24'h300000 + 4 * w, 32'd0, 2'd0, records[p + 3 + w], 1'b1);
        end
    endtask

    task wait_idle;
        begin
            while (framed < release_limit || dut.capture.record.state != 4'd0 || dut.capture.record.filled != 6'd0)
                #(1000 * 1000);
            #(20000 * 1000);
        end
    endtask

    function integer captures_of;
        input integer first_number;
        input integer selected_base;
        input integer count;
        integer e, n;
        begin
            n = 0;
            for (e = first_number; e < first_number + count; e = e + 1)
                if ((e - selected_base) % 8 == 0) n = n + 1;
            captures_of = n;
        end
    endfunction

    integer run_start, captures, reads_during, expected_held, expected_skipped, wait_count;
    integer segment, control_captures;

    // Wait until every layer has taken the end word of every released event
    task wait_layers;
        begin
            while (taken_end[0] < release_limit || taken_end[1] < release_limit || taken_end[2] < release_limit
                   || taken_end[3] < release_limit || taken_end[4] < release_limit || taken_end[5] < release_limit)
                #(100 * 1000);
        end
    endtask

    task core_reset;
        begin
            @(posedge clk_core);
            rst_core <= 1'b1;
            repeat (20) @(posedge clk_core);
            rst_core <= 1'b0;
        end
    endtask

    task release_segment;
        begin
            release_limit = release_limit + segment;
            wait_layers;
            wait_idle;
        end
    endtask

    initial begin
        #(100 * 1000);
        rst_host = 1'b0;
        rst_core = 1'b0;
        rst_link = 1'b0;
        rst_sdram = 1'b0;
        #(1000 * 1000);

        $display("spy_tb: registers after reset");
        expect_access(1'b0, 24'h000200, 0, 2'd0, 32'h00000800, 1'b1);
        expect_access(1'b0, 24'h000204, 0, 2'd0, 32'd0, 1'b1);
        expect_access(1'b0, 24'h000208, 0, 2'd0, 32'd0, 1'b1);
        expect_access(1'b0, 24'h000210, 0, 2'd0, 32'd0, 1'b1);
        expect_access(1'b0, 24'h300000, 0, 2'd1, 32'd0, 1'b0);
        expect_access(1'b0, 24'h000218, 0, 2'd3, 32'd0, 1'b0);
        expect_access(1'b1, 24'h000204, 5, 2'd3, 32'd0, 1'b0);
        expect_access(1'b0, 24'h00020C, 0, 2'd3, 32'd0, 1'b0);
        expect_access(1'b0, 24'h301000, 0, 2'd3, 32'd0, 1'b0);
        expect_access(1'b1, 24'h300000, 0, 2'd3, 32'd0, 1'b0);
        expect_access(1'b1, 24'h000200, 32'h00000301, 2'd0, 32'd0, 1'b0);
        expect_access(1'b0, 24'h000200, 0, 2'd0, 32'h00000801, 1'b1);
        expect_access(1'b1, 24'h000200, 32'h00000800, 2'd0, 32'd0, 1'b0);

        $display("spy_tb: waiting for the SDRAM power-up sequence");
        status = 2'd1;
        wait_count = 0;
        while (status == 2'd1) begin
            #(5000 * 1000);
            access(1'b0, 24'h300000, 0);
            wait_count = wait_count + 1;
        end
        if (status != 2'd0) fail("window read after the power-up");
        $display("spy_tb: SDRAM ready after %0d us", wait_count * 5);

        // Run 1: N = 8 over back-to-back events, with window reads and a release during captures
        $display("spy_tb: capture run of %0d events from event %0d", plan[0], plan[1]);
        expect_access(1'b1, 24'h000200, 32'h00000801, 2'd0, 32'd0, 1'b0);
        #(2000 * 1000);
        release_limit = plan[0];
        reads_during = 0;
        while (dut.capture.record.index != 12'd4 || dut.capture.record.state == 4'd0)
            #(200 * 1000);
        $display("spy_tb: SPY_RELEASE of 3 while record 4 is written");
        expect_access(1'b1, 24'h00020C, 3, 2'd0, 32'd0, 1'b0);
        expect_access(1'b0, 24'h000204, 0, 2'd0, 32'd1, 1'b1);
        expect_access(1'b0, 24'h000208, 0, 2'd0, 32'd3, 1'b1);
        while (dut.capture.record.index != 12'd6 || dut.capture.record.state != 4'd5)
            #(100 * 1000);
        $display("spy_tb: window reads of record 5 while record 6 is written");
        window_check(0, 5, 0, 12);
        checks = checks + 1;
        if (dut.capture.record.index != 12'd6 || dut.capture.record.state == 4'd0)
            fail("record 6 finished before the window reads");
        window_check(0, 5, 12, 28);
        wait_idle;
        captures = captures_of(plan[1], plan[1] + 2, plan[0]);
        $display("spy_tb: %0d captures, comparing them with the model", captures);
        check_records(0, 0, captures);
        expect_access(1'b0, 24'h000204, 0, 2'd0, captures - 3, 1'b1);
        expect_access(1'b0, 24'h000208, 0, 2'd0, 32'd3, 1'b1);
        expect_access(1'b0, 24'h000210, 0, 2'd0, 32'd0, 1'b1);
        window_check(0, 7, 0, 1024);

        // Run 2: fill the ring until captures are skipped
        $display("spy_tb: filling the ring with %0d short events", plan[2]);
        period_ns = 150.0;
        frame_delay_ns = 300.0;
        release_limit = plan[0] + plan[2];
        wait_idle;
        expected_held = captures - 3 + captures_of(plan[3], plan[1] + 2, plan[2]);
        expected_skipped = expected_held > RING ? expected_held - RING : 0;
        if (expected_held > RING) expected_held = RING;
        expect_access(1'b0, 24'h000204, 0, 2'd0, expected_held, 1'b1);
        expect_access(1'b0, 24'h000210, 0, 2'd0, expected_skipped, 1'b1);
        if (expected_skipped == 0) fail("the ring did not fill");
        $display("spy_tb: ring full with %0d records, %0d skipped", expected_held, expected_skipped);
        check_records(0, 3, captures - 3);
        expect_access(1'b1, 24'h00020C, 32'hFFFFFFFF, 2'd0, 32'd0, 1'b0);
        expect_access(1'b0, 24'h000204, 0, 2'd0, 32'd0, 1'b1);

        // Run 3: an sdram reset in the middle of a capture
        $display("spy_tb: sdram reset during a capture");
        period_ns = 5000.0;
        frame_delay_ns = 6500.0;
        release_limit = plan[0] + plan[2] + plan[4];
        while (dut.capture.record.state != 4'd5)
            #(100 * 1000);
        #(300 * 1000);
        rst_sdram = 1'b1;
        expect_access(1'b1, 24'h000200, 32'h00000800, 2'd0, 32'd0, 1'b0);
        expect_access(1'b0, 24'h300000, 0, 2'd1, 32'd0, 1'b0);
        expect_access(1'b0, 24'h000204, 0, 2'd1, 32'd0, 1'b0);
        @(posedge clk_sdram);
        rst_sdram <= 1'b0;
        @(negedge clk_sdram);
        expect_access(1'b0, 24'h300000, 0, 2'd1, 32'd0, 1'b0);
        status = 2'd1;
        while (status == 2'd1)
            access(1'b0, 24'h000204, 0);
        checks = checks + 1;
        if (status != 2'd0 || value != 32'd0) fail("SPY_HELD after the sdram reset");
        expect_access(1'b0, 24'h000208, 0, 2'd0, 32'd0, 1'b1);
        wait_idle;
        checks = checks + 1;
        if (ram.restarts != 1) fail("the part was not initialized again after the reset");

        // Run 4: a new capture run after the reset starts the ring again
        $display("spy_tb: capture run of %0d events after the reset", plan[6]);
        status = 2'd1;
        while (status == 2'd1) begin
            #(5000 * 1000);
            access(1'b0, 24'h300000, 0);
        end
        expect_access(1'b1, 24'h000200, 32'h00000801, 2'd0, 32'd0, 1'b0);
        #(2000 * 1000);
        release_limit = plan[0] + plan[2] + plan[4] + plan[6];
        wait_idle;
        captures = captures_of(plan[7], plan[7] + 2, plan[6]);
        check_records(1, 0, captures);
        expect_access(1'b0, 24'h000204, 0, 2'd0, captures, 1'b1);
        expect_access(1'b0, 24'h000210, 0, 2'd0, 32'd0, 1'b1);
        window_check(1, 1, 0, 64);

        // Run 5: the capture rule over a core reset, a write during a core reset, a host reset
        // and a new N, each made while the layers are idle, so that the next end word is known
        $display("spy_tb: capture rule across resets and a new N, %0d events from event %0d", plan[8], plan[9]);
        segment = plan[8] / 4;
        wait_layers;
        $display("spy_tb: core reset, capture goes on with N = 8");
        core_reset;
        #(2000 * 1000);
        release_segment;
        $display("spy_tb: SPY_CONTROL N = 12 written during a core reset");
        @(posedge clk_core);
        rst_core <= 1'b1;
        expect_access(1'b1, 24'h000200, 32'h00000C01, 2'd0, 32'd0, 1'b0);
        expect_access(1'b0, 24'h000200, 0, 2'd0, 32'h00000C01, 1'b1);
        repeat (20) @(posedge clk_core);
        rst_core <= 1'b0;
        #(2000 * 1000);
        release_segment;
        $display("spy_tb: host reset, SPY_CONTROL and the rule are kept");
        @(posedge clk_host);
        rst_host <= 1'b1;
        repeat (20) @(posedge clk_host);
        rst_host <= 1'b0;
        expect_access(1'b0, 24'h000200, 0, 2'd0, 32'h00000C01, 1'b1);
        #(2000 * 1000);
        release_segment;
        $display("spy_tb: SPY_CONTROL N = 16 written while capturing");
        expect_access(1'b1, 24'h000200, 32'h00001001, 2'd0, 32'd0, 1'b0);
        #(2000 * 1000);
        release_segment;
        control_captures = record_count(2);
        $display("spy_tb: %0d captures, comparing them with the model", control_captures);
        check_records(2, 0, control_captures);
        status = 2'd1;
        while (status == 2'd1)
            access(1'b0, 24'h000204, 0);
        checks = checks + 1;
        if (status != 2'd0 || value != captures + control_captures) fail("SPY_HELD after the control run");

        // SDRAM stand-in and refresh
        checks = checks + 1;
        if (ram.errors != 0) fail("SDRAM timing");
        if (ram.longest_refresh_gap > 15625.0) fail("refresh gap over 15.625 us");
        $display("spy_tb: SDRAM %0d writes, %0d reads, %0d refreshes, longest refresh gap %0.1f ns, %0d timing errors",
                 ram.writes, ram.reads, ram.refreshes, ram.longest_refresh_gap, ram.errors);
        $display("spy_tb: %0d register accesses, longest %0d host cycles", accesses, longest_access);
        $display("spy_tb: %0d checks, %0d failed", checks, failures);
        if (failures == 0)
            $display("spy_tb: PASS");
        else
            $display("spy_tb: FAIL");
        $finish;
    end

    initial begin
        #(400_000_000 * 1000.0);
        fail("time-out");
        $display("spy_tb: FAIL");
        $finish;
    end

endmodule
