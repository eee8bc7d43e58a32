// Flash unit testbench
`timescale 1ns/1ps
`default_nettype none

module flash_unit_tb;

    localparam WAIT_CYCLES = 20000;

    // flash map
    localparam [23:0] SLOT     = 24'h400000;
    localparam [23:0] COPY_A   = 24'h800000;
    localparam [23:0] COPY_B   = 24'h900000;
    localparam [23:0] RECORD   = 24'hA00000;
    localparam [23:0] ATTEMPT  = 24'hA00100;
    localparam [23:0] CONFIRM  = 24'hA00200;
    localparam [23:0] COUNT_0  = 24'hA10000;
    localparam [23:0] COUNT_1  = 24'hA20000;
    localparam [23:0] FACTORY  = 24'hFE0000;

    localparam [31:0] MARK_VERIFIED = 32'h5646_A9B9;
    localparam [31:0] MARK_ATTEMPT  = 32'h4154_BEAB;
    localparam [31:0] MARK_CONFIRM  = 32'h434E_BCB1;

    // registers
    localparam [23:0] FLASH_ADDRESS = 24'h000300;
    localparam [23:0] FLASH_COMMAND = 24'h000304;
    localparam [23:0] FLASH_STATUS  = 24'h000308;
    localparam [23:0] FLASH_LENGTH  = 24'h00030C;
    localparam [23:0] FLASH_CRC     = 24'h000310;
    localparam [23:0] BOOT_STATUS   = 24'h000314;
    localparam [23:0] MAC_HIGH      = 24'h000318;
    localparam [23:0] MAC_LOW       = 24'h00031C;
    localparam [23:0] IP_ADDRESS    = 24'h000320;
    localparam [23:0] CONFIG_COUNT  = 24'h000324;
    localparam [23:0] SESSION_ID    = 24'h000328;
    localparam [23:0] FLASH_BUFFER  = 24'h000400;

    // slot contents as the device sees them at configuration
    localparam IMAGE_GOOD      = 0;
    localparam IMAGE_NO_PORT   = 1;
    localparam IMAGE_NO_CONFIG = 2;

    reg clk = 1'b0;
    always #4 clk = !clk;

    reg  rst_fallback = 1'b1;
    reg  rst_operational = 1'b1;
    reg  active = 1'b0;

    // register requests go to the configured image
    reg         reg_valid = 1'b0;
    reg         reg_write = 1'b0;
    reg  [23:0] reg_address = 24'd0;
    reg  [31:0] reg_data = 32'd0;
    wire        ready_f, ready_o;
    wire [31:0] read_f, read_o;
    wire [1:0]  status_f, status_o;
    wire        reg_ready = active ? ready_o : ready_f;
    wire [31:0] reg_read_data = active ? read_o : read_f;
    wire [1:0]  reg_status = active ? status_o : status_f;

    reg         host_request = 1'b0;
    reg         count_request = 1'b0;
    reg  [31:0] session_id = 32'h1234_5678;

    wire        identity_f, identity_o;
    wire [47:0] mac_f, mac_o;
    wire [31:0] ip_f, ip_o;
    wire [15:0] count_f, count_o;
    wire        count_done_f, count_done_o;
    wire        programn_f, programn_o;
    wire        identity_valid = active ? identity_o : identity_f;
    wire [15:0] config_count = active ? count_o : count_f;
    wire        count_done = active ? count_done_o : count_done_f;

    // loader bus of each image
    wire        bus_valid_f, bus_write_f, bus_valid_o, bus_write_o;
    wire [23:0] bus_address_f, bus_address_o;
    wire [31:0] bus_data_f, bus_data_o;
    reg         bus_ready = 1'b0;
    reg  [1:0]  bus_status = 2'd0;
    reg         core_ready = 1'b1;

    // flash pins
    wire [3:0]  dq;
    wire        cs_f, cs_o;
    wire [3:0]  out_f, oe_f, out_o, oe_o;
    pullup (dq[0]);
    pullup (dq[1]);
    pullup (dq[2]);
    pullup (dq[3]);
    wire        cs_n = active ? cs_o : cs_f;
    wire        sclk = active ? operational.clock_pin.cclk : fallback.clock_pin.cclk;
    wire [3:0]  dq_out = active ? out_o : out_f;
    wire [3:0]  dq_oe = active ? oe_o : oe_f;
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : pins
            assign dq[g] = dq_oe[g] ? dq_out[g] : 1'bz;
        end
    endgenerate

    // Both images share the flash, and a PROGRAMN pulse of the fallback configures the
    // operational image as the device would
    flash_stand_in flash (
        .sclk (sclk),
        .cs_n (cs_n),
        .dq   (dq)
    );

    flash_unit #(
        .OPERATIONAL     (0),
        .TICK_CYCLES     (100),
        .WAIT_TICKS      (WAIT_CYCLES / 100),
        .BUSY_TICKS      (1000),
        .PROGRAMN_CYCLES (125),
        .RETRY_CYCLES    (16)
    ) fallback (
        .clk                   (clk),
        .rst                   (rst_fallback),
        .flash_valid           (reg_valid && !active),
        .flash_write           (reg_write),
        .flash_address         (reg_address),
        .flash_write_data      (reg_data),
        .flash_ready           (ready_f),
        .flash_read_data       (read_f),
        .flash_status          (status_f),
        .loader_bus_valid      (bus_valid_f),
        .loader_bus_write      (bus_write_f),
        .loader_bus_address    (bus_address_f),
        .loader_bus_write_data (bus_data_f),
        .loader_bus_ready      (1'b0),
        .loader_bus_read_data  (32'd0),
        .loader_bus_status     (2'd0),
        .core_ready            (core_ready),
        .identity_valid        (identity_f),
        .mac_address           (mac_f),
        .ip_address            (ip_f),
        .config_count          (count_f),
        .count_request         (count_request && !active),
        .count_done            (count_done_f),
        .host_request          (host_request && !active),
        .session_id            (session_id),
        .flash_cs_n            (cs_f),
        .flash_dq_out          (out_f),
        .flash_dq_oe           (oe_f),
        .flash_dq_in           (dq),
        .programn_n            (programn_f)
    );

    flash_unit #(
        .OPERATIONAL     (1),
        .TICK_CYCLES     (100),
        .WAIT_TICKS      (WAIT_CYCLES / 100),
        .BUSY_TICKS      (1000),
        .PROGRAMN_CYCLES (125),
        .RETRY_CYCLES    (16)
    ) operational (
        .clk                   (clk),
        .rst                   (rst_operational),
        .flash_valid           (reg_valid && active),
        .flash_write           (reg_write),
        .flash_address         (reg_address),
        .flash_write_data      (reg_data),
        .flash_ready           (ready_o),
        .flash_read_data       (read_o),
        .flash_status          (status_o),
        .loader_bus_valid      (bus_valid_o),
        .loader_bus_write      (bus_write_o),
        .loader_bus_address    (bus_address_o),
        .loader_bus_write_data (bus_data_o),
        .loader_bus_ready      (bus_ready),
        .loader_bus_read_data  (32'd0),
        .loader_bus_status     (bus_status),
        .core_ready            (core_ready),
        .identity_valid        (identity_o),
        .mac_address           (mac_o),
        .ip_address            (ip_o),
        .config_count          (count_o),
        .count_request         (count_request && active),
        .count_done            (count_done_o),
        .host_request          (host_request && active),
        .session_id            (session_id),
        .flash_cs_n            (cs_o),
        .flash_dq_out          (out_o),
        .flash_dq_oe           (oe_o),
        .flash_dq_in           (dq),
        .programn_n            (programn_o)
    );

    // checks
    integer errors = 0;
    task check;
        input             condition;
        input [8*96-1:0]  text;
        begin
            if (!condition) begin
                errors = errors + 1;
                $display("  FAIL  %0s (at %0t)", text, $time);
            end
        end
    endtask

    // memory windows as the register file answers them
    reg  [31:0] bank_words [0:28671];
    reg  [31:0] constant_words [0:16383];
    integer     window_writes = 0;
    integer     status1_left = 0;
    integer     bus_delay = 0;
    reg         bus_taken = 1'b0;
    reg  [23:0] log_address [0:63];
    reg  [31:0] log_data [0:63];

    always @(posedge clk) begin
        bus_ready <= 1'b0;
        if (bus_valid_f)
            check(1'b0, "the fallback image used the loader bus");
        if (bus_valid_o && !bus_ready && !bus_taken) begin
            bus_taken <= 1'b1;
            bus_delay <= 2 + ($random & 7);
            check(bus_write_o, "loader bus read");
        end else if (bus_taken) begin
            bus_delay <= bus_delay - 1;
            if (bus_delay == 0) begin
                bus_taken <= 1'b0;
                bus_ready <= 1'b1;
                if (status1_left > 0 || !core_ready) begin
                    if (status1_left > 0)
                        status1_left = status1_left - 1;
                    bus_status <= 2'd1;
                end else if (bus_address_o[23:20] == 4'h1 && bus_address_o[19:2] < 18'd28672) begin
                    bus_status <= 2'd0;
                    bank_words[bus_address_o[19:2]] = bus_data_o;
                    if (flash.trace)
                        $display("  window %h <= %h at %0t", bus_address_o, bus_data_o, $time);
                    if (window_writes < 64) begin
                        log_address[window_writes] = bus_address_o;
                        log_data[window_writes]    = bus_data_o;
                    end
                    window_writes = window_writes + 1;
                end else if (bus_address_o[23:16] == 8'h20) begin
                    bus_status <= 2'd0;
                    constant_words[bus_address_o[15:2]] = bus_data_o;
                    if (window_writes < 64) begin
                        log_address[window_writes] = bus_address_o;
                        log_data[window_writes]    = bus_data_o;
                    end
                    window_writes = window_writes + 1;
                end else begin
                    bus_status <= 2'd3;
                end
            end
        end
    end

    // device: PROGRAMN configures from the slot, a failed configuration jumps to address 0
    integer  slot_image = IMAGE_GOOD;
    integer  pulses = 0;
    integer  operational_loads = 0;
    integer  failed_configurations = 0;
    realtime pulse_start;
    reg [31:0] attempt_at_pulse;

    always @(negedge programn_f) begin
        pulse_start = $realtime;
        attempt_at_pulse = flash.peek_word(ATTEMPT);
    end

    always @(posedge programn_f) begin
        if (!rst_fallback && !active) begin
            pulses = pulses + 1;
            check($realtime - pulse_start >= 1000.0, "PROGRAMN pulse shorter than 1 us");
            if (slot_image == IMAGE_NO_CONFIG) begin
                failed_configurations = failed_configurations + 1;
                configure(1'b0);
            end else begin
                operational_loads = operational_loads + 1;
                configure(1'b1);
            end
        end
    end

    always @(operational.state)
        if (flash.trace && !rst_operational)
            $display("  operational state %0d at %0t", operational.state, $time);

    always @(negedge programn_o)
        if (!rst_operational)
            check(1'b0, "the operational image pulsed PROGRAMN");

    // Configuration gives every register its initial value, which the testbench does by hand
    task configure;
        input image;
        begin
            rst_fallback    = 1'b1;
            rst_operational = 1'b1;
            repeat (4) @(posedge clk);
            active = image;
            if (image) begin
                operational.identity_valid = 1'b0;
                operational.config_count   = 16'd0;
                operational.tables_due     = 1'b1;
                operational.table_failed   = 1'b0;
                operational.wait_done      = 1'b0;
                operational.wait_expired   = 1'b0;
            end else begin
                fallback.identity_valid = 1'b0;
                fallback.config_count   = 16'd0;
                fallback.tables_due     = 1'b0;
                fallback.table_failed   = 1'b0;
                fallback.wait_done      = 1'b0;
                fallback.wait_expired   = 1'b0;
            end
            repeat (4) @(posedge clk);
            if (image)
                rst_operational = 1'b0;
            else
                rst_fallback = 1'b0;
        end
    endtask

    task power_cycle;
        begin
            flash.power_cut;
            configure(1'b0);
        end
    endtask

    // register access as the register file makes it
    task access;
        input         write;
        input  [23:0] address;
        input  [31:0] data;
        output [31:0] result;
        output [1:0]  status;
        integer cycles;
        begin
            @(posedge clk);
            reg_valid   <= 1'b1;
            reg_write   <= write;
            reg_address <= address;
            reg_data    <= data;
            cycles = 0;
            @(posedge clk);
            while (!reg_ready && cycles < 130) begin
                @(posedge clk);
                cycles = cycles + 1;
            end
            check(cycles < 120, "register access not answered within 120 cycles");
            result = reg_read_data;
            status = reg_status;
            reg_valid <= 1'b0;
        end
    endtask

    reg [31:0] read_value;
    reg [1:0]  read_status;

    task write_register;
        input [23:0] address;
        input [31:0] data;
        begin
            access(1'b1, address, data, read_value, read_status);
            check(read_status == 2'd0, "register write refused");
        end
    endtask

    task read_register;
        input  [23:0] address;
        output [31:0] data;
        begin
            access(1'b0, address, 32'd0, data, read_status);
            check(read_status == 2'd0, "register read refused");
        end
    endtask

    // a command, then FLASH_STATUS once the unit is idle
    reg [31:0] flash_status_value;
    task command;
        input [7:0] code;
        integer polls;
        begin
            write_register(FLASH_COMMAND, {24'd0, code});
            polls = 0;
            read_register(FLASH_STATUS, flash_status_value);
            while (flash_status_value[0] && polls < 20000) begin
                repeat (64) @(posedge clk);
                read_register(FLASH_STATUS, flash_status_value);
                polls = polls + 1;
            end
            check(!flash_status_value[0], "command did not end");
            check(flash_status_value[15:8] == code, "FLASH_STATUS shows another code");
        end
    endtask

    task expect_done;
        input [8*64-1:0] text;
        begin
            check(flash_status_value[2:1] == 2'b00, text);
        end
    endtask

    task expect_refused;
        input [8*64-1:0] text;
        begin
            check(flash_status_value[2] == 1'b1, text);
        end
    endtask

    task expect_failed;
        input [8*64-1:0] text;
        begin
            check(flash_status_value[2:1] == 2'b01, text);
        end
    endtask

    task wait_identity;
        integer cycles;
        begin
            cycles = 0;
            while (!identity_valid && cycles < 400000) begin
                @(posedge clk);
                cycles = cycles + 1;
            end
            check(identity_valid, "identity_valid never rose");
        end
    endtask

    // wait until the start-up has finished, and the table load too while the core runs
    integer idle_polls = 50000;
    task wait_idle;
        integer polls;
        begin
            wait_identity;
            polls = 0;
            read_register(FLASH_STATUS, flash_status_value);
            while ((flash_status_value[0] || (flash_status_value[4] && core_ready)) && polls < idle_polls) begin
                repeat (64) @(posedge clk);
                read_register(FLASH_STATUS, flash_status_value);
                polls = polls + 1;
            end
            check(!flash_status_value[0], "start-up did not end");
        end
    endtask

    // CRC-32 of zlib over a flash region
    function [31:0] crc_step;
        input [31:0] crc;
        input [7:0]  data;
        integer i;
        begin
            crc_step = crc ^ {24'd0, data};
            for (i = 0; i < 8; i = i + 1)
                crc_step = crc_step[0] ? (crc_step >> 1) ^ 32'hEDB88320 : crc_step >> 1;
        end
    endfunction

    function [31:0] flash_crc;
        input [31:0] start;
        input [23:0] address;
        input integer length;
        integer i;
        begin
            flash_crc = start;
            for (i = 0; i < length; i = i + 1)
                flash_crc = crc_step(flash_crc, flash.peek(address + i));
        end
    endfunction

    // flash contents
    task fill_page;
        input [23:0] address;
        input [7:0]  seed;
        integer i;
        begin
            for (i = 0; i < 256; i = i + 1)
                flash.poke(address + i, seed ^ i[7:0] ^ (i[7:0] << 3));
        end
    endtask

    task factory_sector;
        input [47:0] mac;
        input [31:0] ip;
        begin
            flash.poke_word(FACTORY, 32'h4C31_464D);
            flash.poke_word(FACTORY + 4, {16'd0, mac[47:32]});
            flash.poke_word(FACTORY + 8, mac[31:0]);
            flash.poke_word(FACTORY + 12, ip);
            flash.poke_word(FACTORY + 16, ~flash_crc(32'hFFFF_FFFF, FACTORY, 16));
        end
    endtask

    task record_markers;
        input verified;
        input attempt;
        input confirm;
        begin
            if (verified) begin
                flash.poke_word(RECORD + 4, 32'd1024);
                flash.poke_word(RECORD + 8, 32'h1111_2222);
                flash.poke_word(RECORD, MARK_VERIFIED);
            end
            if (attempt)
                flash.poke_word(ATTEMPT, MARK_ATTEMPT);
            if (confirm)
                flash.poke_word(CONFIRM, MARK_CONFIRM);
        end
    endtask

    // A table copy of two blocks, four bank words and three constants, with values from
    // the sequence number
    task table_copy;
        input [23:0] base;
        input [31:0] number;
        integer i;
        begin
            flash.poke_word(base + 24'h100, 32'h0010_0040);
            flash.poke_word(base + 24'h104, 32'd4);
            for (i = 0; i < 4; i = i + 1)
                flash.poke_word(base + 24'h108 + 4 * i, number * 256 + i);
            flash.poke_word(base + 24'h118, 32'h0020_0208);
            flash.poke_word(base + 24'h11C, 32'd3);
            for (i = 0; i < 3; i = i + 1)
                flash.poke_word(base + 24'h120 + 4 * i, (number * 16 + i) & 32'h3FFFF);
            flash.poke_word(base, 32'h4C31_5454);
            flash.poke_word(base + 4, number);
            flash.poke_word(base + 8, 32'd44);
            flash.poke_word(base + 12, ~flash_crc(flash_crc(32'hFFFF_FFFF, base, 12), base + 24'h100, 44));
        end
    endtask

    task expect_tables;
        input [31:0] number;
        integer i;
        begin
            check(window_writes == 7, "table load wrote another number of words");
            if (window_writes != 7)
                $display("  window writes %0d", window_writes);
            for (i = 0; i < 4; i = i + 1)
                check(log_address[i] == 24'h100040 + 4 * i && log_data[i] == number * 256 + i,
                      "bank word of the table load");
            for (i = 0; i < 3; i = i + 1)
                check(log_address[4 + i] == 24'h200208 + 4 * i
                      && log_data[4 + i] == ((number * 16 + i) & 32'h3FFFF),
                      "constant of the table load");
        end
    endtask

    // scenarios
    reg [8*32-1:0] scenario;
    reg [31:0] value;
    reg [31:0] status_word;
    integer    i;
    integer    writes_before;
    reg [8*256-1:0] image_file;

    initial begin
        if (!$value$plusargs("scenario=%s", scenario))
            scenario = "startup";
        if ($value$plusargs("idle_polls=%d", idle_polls))
            $display("flash_unit_tb: start-up may take %0d polls", idle_polls);
        if ($value$plusargs("image=%s", image_file))
            $readmemh(image_file, flash.mem);
        $display("flash_unit_tb: scenario %0s", scenario);

        case (scenario)
            "startup":            run_startup;
            "factory_invalid":    run_factory_invalid;
            "count_torn":         run_count_torn;
            "count_full":         run_count_full;
            "count_request":      run_count_request;
            "registers":          run_registers;
            "read_program":       run_read_program;
            "erase_sector":       run_erase_sector;
            "refusals":           run_refusals;
            "busy":               run_busy;
            "commit":             run_commit;
            "erase_record":       run_erase_record;
            "torn_record_erase":  run_torn_record_erase;
            "wait_no_request":    run_wait_no_request;
            "wait_request":       run_wait_request;
            "boot_no_record":     run_boot_no_record;
            "boot_verified":      run_boot_verified;
            "boot_unconfirmed":   run_boot_unconfirmed;
            "boot_confirmed":     run_boot_confirmed;
            "boot_command":       run_boot_command;
            "failing_image":      run_failing_image;
            "failed_config":      run_failed_config;
            "confirm":            run_confirm;
            "host_reset_program": run_host_reset_program;
            "tables_a":           run_tables(0);
            "tables_b":           run_tables(1);
            "tables_torn":        run_tables(2);
            "tables_invalid":     run_tables(3);
            "tables_retry":       run_tables_retry;
            "tables_full":        run_tables_full;
            "tables_core_reset":  run_tables_core_reset;
            "tables_meet":        run_tables_meet;
            "quad_enable":        run_quad_enable;
            "quad_enable_locked": run_quad_enable_locked;
            default: check(1'b0, "unknown scenario");
        endcase

        check(flash.errors == 0, "the flash stand-in saw protocol errors");
        if (errors == 0)
            $display("PASS %0s", scenario);
        else
            $display("FAIL %0s: %0d errors", scenario, errors);
        $finish;
    end

    initial begin
        #1_000_000_000;
        check(1'b0, "scenario time-out");
        $display("FAIL %0s: time-out", scenario);
        $finish;
    end

    // start-up on a blank flash and with a factory sector
    task run_startup;
        begin
            factory_sector(48'h0A_1B_2C_3D_4E_5F, 32'h0A00_0102);
            configure(1'b0);
            wait_idle;
            read_register(MAC_HIGH, value);
            check(value == 32'h0000_0A1B, "MAC_HIGH from the factory sector");
            read_register(MAC_LOW, value);
            check(value == 32'h2C3D_4E5F, "MAC_LOW from the factory sector");
            read_register(IP_ADDRESS, value);
            check(value == 32'h0A00_0102, "IP_ADDRESS from the factory sector");
            check(fallback.mac_address == 48'h0A_1B_2C_3D_4E_5F, "mac_address port");
            read_register(CONFIG_COUNT, value);
            check(value == 32'd1 && config_count == 16'd1, "first configuration count is 1");
            check(flash.peek_word(COUNT_0) == 32'h0001_FFFE, "count word 1 at the start of sector 0");
            read_register(BOOT_STATUS, value);
            check(value == 32'd0, "BOOT_STATUS of a blank record");
            read_register(SESSION_ID, value);
            check(value == 32'h1234_5678, "SESSION_ID follows the host port");

            // a second configuration takes the next word
            power_cycle;
            wait_idle;
            check(config_count == 16'd2, "second configuration count is 2");
            check(flash.peek_word(COUNT_0 + 4) == 32'h0002_FFFD, "count word 2");
            check(flash.peek_word(COUNT_0 + 8) == 32'hFFFF_FFFF, "no third count word");
        end
    endtask

    task run_factory_invalid;
        begin
            configure(1'b0);
            wait_idle;
            check(fallback.mac_address == 48'h02_4C_31_54_46_00, "default MAC on an erased factory sector");
            check(fallback.ip_address == 32'hC0A8_01FE, "default IP on an erased factory sector");

            factory_sector(48'h0A_1B_2C_3D_4E_5F, 32'h0A00_0102);
            flash.poke(FACTORY + 13, 8'h55);
            power_cycle;
            wait_idle;
            check(fallback.mac_address == 48'h02_4C_31_54_46_00, "default MAC on a bad CRC");
            check(fallback.ip_address == 32'hC0A8_01FE, "default IP on a bad CRC");
        end
    endtask

    task run_count_torn;
        begin
            flash.poke_word(COUNT_0, 32'h0007_FFF8);
            flash.poke_word(COUNT_0 + 4, 32'h0008_FFF7);
            flash.poke_word(COUNT_0 + 8, 32'h0009_FF06);
            configure(1'b0);
            wait_idle;
            check(config_count == 16'd9, "count after a torn word");
            check(flash.peek_word(COUNT_0 + 12) == 32'h0009_FFF6, "new word after the torn one");
        end
    endtask

    // sector 0 full: the count moves to sector 1, which is erased first, then sector 0 is erased
    task run_count_full;
        begin
            for (i = 0; i < 16384; i = i + 1)
                flash.poke_word(COUNT_0 + 4 * i, {i[15:0] + 16'd100, ~(i[15:0] + 16'd100)});
            flash.poke_word(COUNT_1 + 4 * 77, 32'h1234_0000);
            configure(1'b0);
            wait_idle;
            check(config_count == 16'd16484, "count after a full sector");
            check(flash.peek_word(COUNT_1) == {16'd16484, ~16'd16484}, "count word at the start of sector 1");
            check(flash.peek_word(COUNT_1 + 4 * 77) == 32'hFFFF_FFFF, "sector 1 erased before use");
            check(flash.peek_word(COUNT_0 + 4 * 16383) == 32'hFFFF_FFFF, "full sector erased after the move");

            // a cut erase of the full sector leaves both, and the newer count wins
            for (i = 0; i < 16384; i = i + 1)
                if (i % 3 == 0)
                    flash.poke_word(COUNT_0 + 4 * i, {i[15:0] + 16'd100, ~(i[15:0] + 16'd100)});
            power_cycle;
            wait_idle;
            check(config_count == 16'd16485, "newer sector wins over a half-erased one");
            check(flash.peek_word(COUNT_1 + 4) == {16'd16485, ~16'd16485}, "second word of sector 1");
        end
    endtask

    task run_count_request;
        begin
            configure(1'b0);
            wait_idle;
            @(posedge clk) count_request <= 1'b1;
            @(posedge clk) count_request <= 1'b0;
            i = 0;
            while (!count_done && i < 200000) begin
                @(posedge clk);
                i = i + 1;
            end
            check(count_done, "count_done after count_request");
            check(config_count == 16'd2, "config_count after count_request");
            check(flash.peek_word(COUNT_0 + 4) == 32'h0002_FFFD, "count word of the request");
        end
    endtask

    // register decode
    task run_registers;
        begin
            configure(1'b0);
            wait_idle;
            write_register(FLASH_ADDRESS, 32'hFF12_3456);
            read_register(FLASH_ADDRESS, value);
            check(value == 32'h0012_3456, "FLASH_ADDRESS keeps bits 23:0");
            write_register(FLASH_LENGTH, 32'h0001_0000);
            read_register(FLASH_LENGTH, value);
            check(value == 32'h0001_0000, "FLASH_LENGTH");
            write_register(FLASH_CRC, 32'hDEAD_BEEF);
            read_register(FLASH_CRC, value);
            check(value == 32'hDEAD_BEEF, "FLASH_CRC");
            for (i = 0; i < 64; i = i + 1)
                write_register(FLASH_BUFFER + 4 * i, 32'h0101_0101 * i);
            for (i = 0; i < 64; i = i + 1) begin
                read_register(FLASH_BUFFER + 4 * i, value);
                check(value == 32'h0101_0101 * i, "FLASH_BUFFER word");
            end
            access(1'b0, FLASH_COMMAND, 32'd0, value, read_status);
            check(read_status == 2'd3, "read of FLASH_COMMAND ends with status 3");
            access(1'b1, BOOT_STATUS, 32'd0, value, read_status);
            check(read_status == 2'd3, "write to BOOT_STATUS ends with status 3");
            access(1'b1, CONFIG_COUNT, 32'd0, value, read_status);
            check(read_status == 2'd3, "write to CONFIG_COUNT ends with status 3");
            access(1'b0, 24'h00032C, 32'd0, value, read_status);
            check(read_status == 2'd3, "unlisted address ends with status 3");
            access(1'b0, 24'h000302, 32'd0, value, read_status);
            check(read_status == 2'd3, "unaligned address ends with status 3");
            access(1'b0, 24'h000500 - 4, 32'd0, value, read_status);
            check(read_status == 2'd0, "last buffer word");
        end
    endtask

    // every byte of the page differs from the same byte of the next word
    function [31:0] page_word;
        input integer index;
        begin
            page_word = {index[7:0], ~index[7:0], index[7:0] ^ 8'h5A, index[7:0] + 8'h33};
        end
    endfunction

    task run_read_program;
        begin
            fill_page(24'h812300, 8'h5A);
            configure(1'b0);
            wait_idle;

            // READ_PAGE
            write_register(FLASH_ADDRESS, 24'h812300);
            command(8'd1);
            expect_done("READ_PAGE");
            for (i = 0; i < 64; i = i + 1) begin
                read_register(FLASH_BUFFER + 4 * i, value);
                check(value == flash.peek_word(24'h812300 + 4 * i), "READ_PAGE word");
            end

            // PROGRAM_PAGE of a blank page, page address taken from FLASH_ADDRESS
            for (i = 0; i < 64; i = i + 1)
                write_register(FLASH_BUFFER + 4 * i, 32'hA5C3_0000 + i);
            write_register(FLASH_ADDRESS, 24'h834567);
            command(8'd2);
            expect_done("PROGRAM_PAGE");
            for (i = 0; i < 64; i = i + 1)
                check(flash.peek_word(24'h834500 + 4 * i) == 32'hA5C3_0000 + i, "programmed word");

            // PROGRAM_PAGE over a programmed page fails its read-back
            for (i = 0; i < 64; i = i + 1)
                write_register(FLASH_BUFFER + 4 * i, 32'hFFFF_FFFF);
            command(8'd2);
            expect_failed("read-back failure of PROGRAM_PAGE");
            if (flash_status_value[2:1] != 2'b01)
                $display("  FLASH_STATUS %h", flash_status_value);

            // the slot while the record is blank, with buffer reads taking the read port
            for (i = 0; i < 64; i = i + 1)
                write_register(FLASH_BUFFER + 4 * i, page_word(i));
            write_register(FLASH_ADDRESS, SLOT + 24'h300);
            write_register(FLASH_COMMAND, 32'd2);
            flash_status_value = 32'd1;
            i = 0;
            while (flash_status_value[0] && i < 100000) begin
                repeat (i % 7) @(posedge clk);
                read_register(FLASH_BUFFER + 4 * (i % 64), value);
                check(value == page_word(i % 64), "buffer read during PROGRAM_PAGE");
                read_register(FLASH_STATUS, flash_status_value);
                i = i + 1;
            end
            expect_done("PROGRAM_PAGE of the slot under a blank record");
            for (i = 0; i < 64; i = i + 1)
                check(flash.peek_word(SLOT + 24'h300 + 4 * i) == page_word(i), "slot page programmed");
        end
    endtask

    task run_erase_sector;
        begin
            fill_page(24'h8A0000, 8'h11);
            fill_page(24'h8AFF00, 8'h22);
            fill_page(24'h8B0000, 8'h33);
            configure(1'b0);
            wait_idle;
            write_register(FLASH_ADDRESS, 24'h8A1234);
            command(8'd3);
            expect_done("ERASE_SECTOR");
            check(flash.peek_word(24'h8A0000) == 32'hFFFF_FFFF && flash.peek_word(24'h8AFFFC) == 32'hFFFF_FFFF,
                  "sector erased");
            check(flash.peek_word(24'h8B0000) != 32'hFFFF_FFFF, "next sector kept");
            write_register(FLASH_ADDRESS, SLOT + 24'h10000);
            command(8'd3);
            expect_done("ERASE_SECTOR of the slot under a blank record");
        end
    endtask

    // every refusal rule of the fallback image
    task refused_write;
        input [7:0]  code;
        input [23:0] address;
        begin
            writes_before = flash.programs + flash.erases;
            write_register(FLASH_ADDRESS, address);
            command(code);
            expect_refused("write to a protected region refused");
            check(flash.programs + flash.erases == writes_before, "refused command wrote the flash");
        end
    endtask

    task run_refusals;
        begin
            configure(1'b0);
            wait_idle;
            refused_write(8'd2, 24'h000000);
            refused_write(8'd3, 24'h3F0000);
            refused_write(8'd2, 24'hFE0000);
            refused_write(8'd3, 24'hFF0000);
            refused_write(8'd2, 24'hFFFF00);
            refused_write(8'd2, RECORD);
            refused_write(8'd3, RECORD);
            refused_write(8'd3, COUNT_0);
            refused_write(8'd2, COUNT_1 + 24'h100);
            refused_write(8'd0, 24'h800000);
            refused_write(8'd9, 24'h800000);
            refused_write(8'd7, 24'h800000);
            refused_write(8'd8, 24'h800000);
            refused_write(8'd6, 24'h800000);
            write_register(FLASH_LENGTH, 32'd0);
            refused_write(8'd5, 24'h800000);
            write_register(FLASH_LENGTH, 32'h0040_0001);
            refused_write(8'd5, 24'h800000);

            // slot writes and COMMIT under a record that is not blank
            record_markers(1'b1, 1'b0, 1'b0);
            power_cycle;
            wait_idle;
            refused_write(8'd2, SLOT);
            refused_write(8'd3, SLOT + 24'h3F0000);
            write_register(FLASH_LENGTH, 32'd1024);
            refused_write(8'd5, SLOT);
            check(flash.peek_word(RECORD) == MARK_VERIFIED, "record kept");

            // a record with a stray length word is not blank either
            flash.erase_now(RECORD);
            flash.poke_word(RECORD + 4, 32'd1024);
            power_cycle;
            wait_idle;
            refused_write(8'd2, SLOT);
        end
    endtask

    // a command while another runs is refused
    task run_busy;
        begin
            fill_page(24'h8C0000, 8'h44);
            configure(1'b0);
            wait_idle;
            writes_before = flash.programs + flash.erases;
            write_register(FLASH_ADDRESS, 24'h8C0000);
            write_register(FLASH_COMMAND, 32'd3);
            read_register(FLASH_STATUS, value);
            check(value[0] && value[15:8] == 8'd3, "busy with ERASE_SECTOR");
            write_register(FLASH_ADDRESS, 24'h8D0000);
            write_register(FLASH_COMMAND, 32'd2);
            read_register(FLASH_STATUS, value);
            check(value[0] && value[2] && value[15:8] == 8'd2, "PROGRAM_PAGE refused while busy");
            write_register(FLASH_COMMAND, 32'd1);
            read_register(FLASH_STATUS, value);
            check(value[2], "READ_PAGE refused while busy");
            i = 0;
            while (value[0] && i < 5000) begin
                repeat (64) @(posedge clk);
                read_register(FLASH_STATUS, value);
                i = i + 1;
            end
            check(flash.programs + flash.erases == writes_before + 1, "a refused command reached the flash");
            check(flash.peek_word(24'h8C0000) == 32'hFFFF_FFFF, "the first command ran");
            command(8'd1);
            expect_done("next command after the busy time");
        end
    endtask

    // COMMIT with a good and a bad CRC
    task run_commit;
        begin
            for (i = 0; i < 4; i = i + 1)
                fill_page(SLOT + 256 * i, i[7:0] + 8'h30);
            configure(1'b0);
            wait_idle;
            write_register(FLASH_LENGTH, 32'd1000);
            write_register(FLASH_CRC, ~flash_crc(32'hFFFF_FFFF, SLOT, 1000) ^ 32'h0000_0100);
            command(8'd5);
            expect_failed("COMMIT with a bad CRC");
            check(flash.peek_word(RECORD) == 32'hFFFF_FFFF && flash.peek_word(RECORD + 4) == 32'hFFFF_FFFF,
                  "bad CRC writes no record");
            read_register(BOOT_STATUS, value);
            check(value[1:0] == 2'd0, "verified still erased");

            write_register(FLASH_CRC, ~flash_crc(32'hFFFF_FFFF, SLOT, 1000));
            command(8'd5);
            expect_done("COMMIT with a good CRC");
            check(flash.peek_word(RECORD) == MARK_VERIFIED, "verified marker");
            check(flash.peek_word(RECORD + 4) == 32'd1000, "record length");
            check(flash.peek_word(RECORD + 8) == ~flash_crc(32'hFFFF_FFFF, SLOT, 1000), "record CRC");
            read_register(BOOT_STATUS, value);
            check(value[5:0] == 6'b00_00_01, "BOOT_STATUS verified valid");

            // a second COMMIT finds the record in use
            command(8'd5);
            expect_refused("COMMIT over a verified record");
        end
    endtask

    task run_erase_record;
        begin
            record_markers(1'b1, 1'b1, 1'b1);
            configure(1'b0);
            wait_idle;
            read_register(BOOT_STATUS, value);
            check(value[5:0] == 6'b01_01_01, "BOOT_STATUS of a confirmed record");
            writes_before = flash.programs;
            command(8'd4);
            expect_done("ERASE_RECORD");
            if (flash.programs != writes_before + 1)
                $display("  programs %0d, %0d before, last at %h", flash.programs, writes_before, flash.last_program_address);
            check(flash.programs == writes_before + 1 && flash.last_program_address == RECORD,
                  "the verified marker was programmed before the erase");
            check(flash.last_erase_address == RECORD, "record sector erased");
            check(flash.peek_word(RECORD) == 32'hFFFF_FFFF && flash.peek_word(CONFIRM) == 32'hFFFF_FFFF,
                  "record erased");
            read_register(BOOT_STATUS, value);
            check(value[5:0] == 6'd0, "BOOT_STATUS erased after ERASE_RECORD");
        end
    endtask

    // power lost during the record erase: the verified marker never reads valid again
    task run_torn_record_erase;
        begin
            record_markers(1'b1, 1'b1, 1'b0);
            slot_image = IMAGE_NO_PORT;
            configure(1'b0);
            wait_identity;
            @(posedge clk) host_request <= 1'b1;
            @(posedge clk) host_request <= 1'b0;
            wait_idle;
            write_register(FLASH_COMMAND, 32'd4);
            i = 0;
            while (!(flash.busy && flash.busy_kind == 2) && i < 100000) begin
                @(posedge clk);
                i = i + 1;
            end
            check(flash.busy && flash.busy_kind == 2, "record erase started");
            check(flash.peek_word(RECORD) == 32'd0, "verified marker zero before the erase");
            repeat (200) @(posedge clk);
            power_cycle;
            // the cut erase keeps the attempt word as it was or sets bits, and the verified word too
            wait_idle;
            read_register(BOOT_STATUS, value);
            check(value[1:0] != 2'd1, "verified marker not valid after a cut erase");
            repeat (WAIT_CYCLES + 20000) @(posedge clk);
            check(pulses == 0, "no boot after a cut record erase");
        end
    endtask

    task wait_for_end_of_wait;
        begin
            repeat (WAIT_CYCLES + 5000) @(posedge clk);
            i = 0;
            while (!fallback.wait_done && i < 100000) begin
                @(posedge clk);
                i = i + 1;
            end
            repeat (20000) @(posedge clk);
        end
    endtask

    task run_wait_no_request;
        begin
            configure(1'b0);
            wait_idle;
            wait_for_end_of_wait;
            read_register(BOOT_STATUS, value);
            check(value[8], "BOOT_STATUS bit 8 after a wait without a request");
            check(pulses == 0, "no pulse without a verified image");
        end
    endtask

    task run_wait_request;
        begin
            // the first request can come before the wait has started
            record_markers(1'b1, 1'b0, 1'b0);
            configure(1'b0);
            wait_identity;
            @(posedge clk) host_request <= 1'b1;
            @(posedge clk) host_request <= 1'b0;
            wait_for_end_of_wait;
            read_register(BOOT_STATUS, value);
            check(!value[8], "bit 8 clear after a request in the wait");
            check(pulses == 0, "a request keeps the fallback");
            check(flash.peek_word(ATTEMPT) == 32'hFFFF_FFFF, "no attempt written");

            // a host reset keeps the decision
            rst_fallback = 1'b1;
            repeat (10) @(posedge clk);
            rst_fallback = 1'b0;
            wait_for_end_of_wait;
            check(pulses == 0, "a host reset does not restart the wait");
        end
    endtask

    task run_boot_no_record;
        begin
            configure(1'b0);
            wait_for_end_of_wait;
            check(pulses == 0, "no record, no pulse");
            check(!active, "fallback stays");
        end
    endtask

    task run_boot_verified;
        begin
            record_markers(1'b1, 1'b0, 1'b0);
            configure(1'b0);
            wait_for_end_of_wait;
            check(pulses == 1 && operational_loads == 1, "verified image loaded after the wait");
            check(attempt_at_pulse == MARK_ATTEMPT, "attempt programmed before the pulse");
            check(active, "operational image running");
            wait_idle;
            check(config_count == 16'd2, "operational image takes the next count");
        end
    endtask

    task run_boot_unconfirmed;
        begin
            record_markers(1'b1, 1'b1, 1'b0);
            configure(1'b0);
            wait_for_end_of_wait;
            check(pulses == 0, "an unconfirmed attempt keeps the fallback");
            read_register(BOOT_STATUS, value);
            check(value[8:0] == 9'h105, "BOOT_STATUS of an unconfirmed attempt");
            if (value[8:0] != 9'h105)
                $display("  BOOT_STATUS %h", value);
        end
    endtask

    task run_boot_confirmed;
        begin
            record_markers(1'b1, 1'b1, 1'b1);
            configure(1'b0);
            wait_identity;
            writes_before = flash.programs;
            wait_for_end_of_wait;
            check(pulses == 1 && operational_loads == 1, "confirmed image loaded");
            check(flash.programs == writes_before + 1, "only the count word of the operational image written");
        end
    endtask

    task run_boot_command;
        begin
            record_markers(1'b1, 1'b0, 1'b0);
            configure(1'b0);
            wait_identity;
            @(posedge clk) host_request <= 1'b1;
            @(posedge clk) host_request <= 1'b0;
            wait_idle;
            write_register(FLASH_COMMAND, 32'd6);
            i = 0;
            while (!active && i < 200000) begin
                @(posedge clk);
                i = i + 1;
            end
            check(pulses == 1 && active, "BOOT loads the operational image");
            check(attempt_at_pulse == MARK_ATTEMPT, "attempt programmed before the BOOT pulse");
        end
    endtask

    // an image without a working host port is loaded once and never confirmed
    task run_failing_image;
        begin
            record_markers(1'b1, 1'b0, 1'b0);
            slot_image = IMAGE_NO_PORT;
            configure(1'b0);
            wait_for_end_of_wait;
            check(operational_loads == 1, "image loaded once");
            power_cycle;
            wait_for_end_of_wait;
            power_cycle;
            wait_for_end_of_wait;
            check(operational_loads == 1, "a failing image is loaded once in all");
            check(flash.peek_word(CONFIRM) == 32'hFFFF_FFFF, "never confirmed");
            read_register(MAC_LOW, value);
            check(!active, "the fallback answers after each wait");
        end
    endtask

    // a failed configuration comes back to the fallback through the jump command
    task run_failed_config;
        begin
            record_markers(1'b1, 1'b0, 1'b0);
            slot_image = IMAGE_NO_CONFIG;
            configure(1'b0);
            wait_for_end_of_wait;
            check(failed_configurations == 1 && !active, "back in the fallback after a failed configuration");
            wait_for_end_of_wait;
            check(pulses == 1, "the unconfirmed attempt keeps the fallback");
        end
    endtask

    task run_confirm;
        begin
            record_markers(1'b1, 1'b0, 1'b0);
            configure(1'b0);
            wait_for_end_of_wait;
            check(active, "operational image running");
            wait_idle;
            command(8'd6);
            expect_refused("BOOT refused in the operational image");
            command(8'd7);
            expect_done("CONFIRM");
            check(flash.peek_word(CONFIRM) == MARK_CONFIRM, "confirm marker");
            read_register(BOOT_STATUS, value);
            check(value[5:0] == 6'b01_01_01, "BOOT_STATUS confirmed");
            command(8'd7);
            expect_refused("CONFIRM of a confirmed record");

            // no attempt, no confirmation
            flash.erase_now(RECORD);
            record_markers(1'b1, 1'b0, 1'b0);
            configure(1'b1);
            wait_idle;
            command(8'd7);
            expect_refused("CONFIRM without an attempt");
            write_register(FLASH_ADDRESS, 24'h000000);
            command(8'd3);
            expect_refused("operational image cannot erase the fallback");
        end
    endtask

    // host reset in the middle of a page program
    task run_host_reset_program;
        begin
            configure(1'b0);
            wait_idle;
            for (i = 0; i < 64; i = i + 1)
                write_register(FLASH_BUFFER + 4 * i, 32'h0F1E_2D3C ^ i);

            // cut in the middle of a byte: the flash ignores the command
            writes_before = flash.programs;
            write_register(FLASH_ADDRESS, 24'h840000);
            write_register(FLASH_COMMAND, 32'd2);
            wait (flash.phase == 6 && flash.data_bits == 8 * 100 + 3);
            rst_fallback = 1'b1;
            repeat (10) @(posedge clk);
            rst_fallback = 1'b0;
            wait_idle;
            check(config_count == 16'd1 && flash.peek_word(COUNT_0 + 4) == 32'hFFFF_FFFF,
                  "a host reset does not advance the count");
            check(flash.programs == writes_before, "a program cut in a byte does not execute");
            check(flash.peek_word(24'h840000) == 32'hFFFF_FFFF, "page untouched");
            read_register(FLASH_STATUS, value);
            check(value == 32'd0, "FLASH_STATUS after the reset");

            // cut at a byte boundary while shifting: the bytes sent are programmed
            for (i = 0; i < 64; i = i + 1)
                write_register(FLASH_BUFFER + 4 * i, 32'h0F1E_2D3C ^ i);
            write_register(FLASH_ADDRESS, 24'h840100);
            write_register(FLASH_COMMAND, 32'd2);
            wait (flash.phase == 6 && flash.data_bits == 8 * 40);
            @(posedge clk);
            rst_fallback = 1'b1;
            repeat (10) @(posedge clk);
            rst_fallback = 1'b0;
            wait_idle;
            check(flash.peek_word(24'h840100 + 36) == (32'h0F1E_2D3C ^ 9), "bytes before the cut programmed");
            check(flash.peek_word(24'h840100 + 40) == 32'hFFFF_FFFF, "bytes after the cut erased");

            // reset while the flash programs: the flash finishes, the unit waits for it
            for (i = 0; i < 64; i = i + 1)
                write_register(FLASH_BUFFER + 4 * i, 32'h0F1E_2D3C ^ i);
            write_register(FLASH_ADDRESS, 24'h840200);
            write_register(FLASH_COMMAND, 32'd2);
            wait (flash.busy);
            rst_fallback = 1'b1;
            repeat (10) @(posedge clk);
            rst_fallback = 1'b0;
            wait_idle;
            check(flash.peek_word(24'h840200 + 252) == (32'h0F1E_2D3C ^ 63), "program finished by the flash");

            // the next command in the first cycle after the reset is refused, later it runs
            rst_fallback = 1'b1;
            repeat (10) @(posedge clk);
            rst_fallback = 1'b0;
            access(1'b1, FLASH_COMMAND, 32'd1, value, read_status);
            read_register(FLASH_STATUS, value);
            check(value[2], "command during the start-up refused");
            wait_idle;
            write_register(FLASH_ADDRESS, 24'h840200);
            command(8'd1);
            expect_done("READ_PAGE after a host reset");
        end
    endtask

    // table copies: A newer, B newer, the newer one torn, both invalid
    task run_tables;
        input integer variant;
        begin
            case (variant)
                0: begin table_copy(COPY_A, 32'd7); table_copy(COPY_B, 32'd6); end
                1: begin table_copy(COPY_A, 32'd7); table_copy(COPY_B, 32'd8); end
                2: begin
                    table_copy(COPY_A, 32'd7);
                    table_copy(COPY_B, 32'd8);
                    flash.poke(COPY_B + 24'h10A, 8'h00);
                end
                default: begin
                    table_copy(COPY_A, 32'd7);
                    table_copy(COPY_B, 32'd8);
                    flash.poke(COPY_A + 24'h123, 8'h00);
                    flash.poke(COPY_B + 3, 8'h00);
                end
            endcase
            configure(1'b1);
            wait_idle;
            case (variant)
                0: expect_tables(32'd7);
                1: expect_tables(32'd8);
                2: expect_tables(32'd7);
                default: check(window_writes == 0, "no window writes without a valid copy");
            endcase
            read_register(FLASH_STATUS, value);
            if (variant == 3)
                check(value[5] && !value[4] && value[2:0] == 3'd0, "failed start-up load in bit 5 alone");
            else
                check(value[5:0] == 6'd0, "start-up load reported done");

            // LOAD_TABLES again
            window_writes = 0;
            command(8'd8);
            if (variant != 3) begin
                expect_done("LOAD_TABLES");
                check(!flash_status_value[5], "LOAD_TABLES clears bit 5");
                expect_tables(variant == 1 ? 32'd8 : 32'd7);
            end else begin
                expect_failed("LOAD_TABLES without a valid copy fails");
                check(flash_status_value[5], "LOAD_TABLES failure in bit 5");
                check(window_writes == 0, "no window writes without a valid copy");
            end
        end
    endtask

    // wait until FLASH_STATUS bit 0 is clear
    task wait_not_busy;
        integer polls;
        begin
            polls = 0;
            read_register(FLASH_STATUS, flash_status_value);
            while (flash_status_value[0] && polls < 20000) begin
                repeat (64) @(posedge clk);
                read_register(FLASH_STATUS, flash_status_value);
                polls = polls + 1;
            end
            check(!flash_status_value[0], "the unit stayed busy");
        end
    endtask

    // Core held in reset from configuration: commands run, the load waits for the core and
    // starts over after a core reset cut it
    task run_tables_core_reset;
        begin
            table_copy(COPY_A, 32'd5);
            fill_page(24'h8C0000, 8'h21);
            core_ready = 1'b0;
            configure(1'b1);
            wait_identity;
            wait_not_busy;
            check(flash_status_value[4] && flash_status_value[2:0] == 3'd0,
                  "the load is due and the unit idle while the core is in reset");
            write_register(FLASH_ADDRESS, 24'h8C0000);
            command(8'd1);
            expect_done("READ_PAGE while the core is in reset");
            read_register(FLASH_BUFFER, value);
            check(value == {8'h21, 8'h21 ^ 8'h09, 8'h21 ^ 8'h12, 8'h21 ^ 8'h1B}, "READ_PAGE data");
            write_register(FLASH_ADDRESS, 24'h8D0000);
            command(8'd3);
            expect_done("ERASE_SECTOR while the core is in reset");
            command(8'd8);
            expect_done("LOAD_TABLES while the core is in reset ends at once");
            check(flash_status_value[4], "LOAD_TABLES leaves the load due");
            repeat (5000) @(posedge clk);
            check(window_writes == 0, "no window write while the core is in reset");

            // the core leaves reset
            core_ready = 1'b1;
            wait_idle;
            check(flash_status_value[5:4] == 2'b00, "load done once the core runs");
            check(flash_status_value[15:8] == 8'd8 && flash_status_value[2:1] == 2'b00,
                  "the automatic load leaves the code and result of the last command");
            expect_tables(32'd5);

            // a core reset in the middle of LOAD_TABLES
            window_writes = 0;
            write_register(FLASH_COMMAND, 32'd8);
            wait (window_writes == 2);
            core_ready = 1'b0;
            wait_not_busy;
            check(flash_status_value[4] && flash_status_value[2:1] == 2'b00 && flash_status_value[15:8] == 8'd8,
                  "a cut LOAD_TABLES ends without failure and leaves the load due");
            check(window_writes < 7, "the cut load stopped writing");
            write_register(FLASH_ADDRESS, 24'h8C0000);
            command(8'd1);
            expect_done("READ_PAGE after the cut load");
            window_writes = 0;
            core_ready = 1'b1;
            wait_idle;
            check(flash_status_value[5:4] == 2'b00, "the cut load ran again");
            expect_tables(32'd5);
        end
    endtask

    // A command in progress goes before a load that falls due, and a command written while the
    // load runs is refused as busy
    task run_tables_meet;
        begin
            table_copy(COPY_A, 32'd6);
            fill_page(24'h8C0000, 8'h33);
            core_ready = 1'b0;
            configure(1'b1);
            wait_identity;
            wait_not_busy;
            write_register(FLASH_ADDRESS, 24'h8C0000);
            write_register(FLASH_COMMAND, 32'd3);
            core_ready = 1'b1;
            wait (flash.busy);
            check(window_writes == 0, "the load waits for the command in progress");
            wait (!flash.busy);
            wait_idle;
            check(flash.peek_word(24'h8C0000) == 32'hFFFF_FFFF, "the erase ran");
            check(flash_status_value[15:8] == 8'd3 && flash_status_value[5:1] == 5'd0,
                  "FLASH_STATUS keeps the erase's code and result");
            expect_tables(32'd6);

            window_writes = 0;
            write_register(FLASH_COMMAND, 32'd8);
            wait (window_writes == 1);
            write_register(FLASH_ADDRESS, 24'h8C0000);
            write_register(FLASH_COMMAND, 32'd1);
            read_register(FLASH_STATUS, value);
            check(value[0] && value[3:2] == 2'b11 && value[15:8] == 8'd1,
                  "READ_PAGE during the load is refused as busy");
            wait_idle;
            expect_tables(32'd6);
            command(8'd1);
            expect_done("READ_PAGE after the load");
            check(!flash_status_value[3], "bit 3 clears with the next command");
            write_register(FLASH_ADDRESS, 24'h000000);
            write_register(FLASH_COMMAND, 32'd3);
            read_register(FLASH_STATUS, value);
            check(value[2] && !value[3], "a refusal by rule leaves bit 3 clear");
        end
    endtask

    // QE clear at power-up: the start-up sets it before the first quad read and keeps the
    // lock bits
    task run_quad_enable;
        begin
            flash.quad_enable = 1'b0;
            flash.status_2_other = 8'h08;
            factory_sector(48'h02_4C_31_00_00_42, 32'h0A00_0042);
            configure(1'b0);
            wait_idle;
            check(flash.quad_enable, "QE set at start-up");
            check(flash.status_writes == 1, "one status register write");
            check(flash.quad_reads_without_qe == 0, "no quad read before QE was set");
            read_register(MAC_LOW, value);
            check(value == 32'h3100_0042, "MAC_LOW from the factory sector");
            read_register(FLASH_STATUS, value);
            check(value[2:0] == 3'd0, "start-up reports no failure");
            power_cycle;
            wait_idle;
            check(flash.status_writes == 1, "a set QE is not written again");
        end
    endtask

    // QE cannot be set: the start-up reports it with code 0
    task run_quad_enable_locked;
        begin
            flash.quad_enable = 1'b0;
            flash.qe_locked = 1'b1;
            configure(1'b0);
            wait_idle;
            read_register(FLASH_STATUS, value);
            check(value[1] && value[15:8] == 8'd0, "QE that stays clear is reported with code 0");
            check(flash.status_writes == 1, "one status register write tried");

            // the quad reads that follow are expected to complain
            check(flash.quad_reads_without_qe > 0, "the start-up went on with quad reads");
            flash.errors = flash.errors - flash.quad_reads_without_qe;
        end
    endtask

    // the core is still in reset for the first writes
    task run_tables_retry;
        begin
            table_copy(COPY_A, 32'd3);
            status1_left = 5;
            configure(1'b1);
            wait_idle;
            check(status1_left == 0, "status 1 seen");
            expect_tables(32'd3);
        end
    endtask

    // full tables from an image built by flow/flash_image.py
    reg [53:0] bank_file [0:14335];
    reg [17:0] constant_file [0:16383];
    task run_tables_full;
        integer bad;
        begin
            $readmemh("data/bank.hex", bank_file);
            $readmemh("data/constants.hex", constant_file);
            configure(1'b1);
            wait_idle;
            check(!flash_status_value[1], "full table load done");
            check(window_writes == 2 * 14336 + 16384, "full table load word count");
            bad = 0;
            for (i = 0; i < 14336; i = i + 1)
                if (bank_words[2 * i] !== bank_file[i][31:0] || bank_words[2 * i + 1] !== {10'd0, bank_file[i][53:32]})
                    bad = bad + 1;
            for (i = 0; i < 16384; i = i + 1)
                if (constant_words[i] !== {14'd0, constant_file[i]})
                    bad = bad + 1;
            check(bad == 0, "full tables differ from data/");
        end
    endtask

endmodule
