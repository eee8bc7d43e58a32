// System testbench of l1tf_top
`timescale 1ps/1fs
`default_nettype none

`ifndef SYSTEM_FLASH_CLOCK
`define SYSTEM_FLASH_CLOCK flash.clock_pin.cclk
`endif
`ifndef SYSTEM_SDRAM_POWER_UP
`define SYSTEM_SDRAM_POWER_UP 10.0e6
`endif
`ifndef SYSTEM_CONFIGURE_TIME
`define SYSTEM_CONFIGURE_TIME 20.0e6
`endif
`include "scaling.vh"

`ifndef SYSTEM_RESET_HOST
`define SYSTEM_RESET_HOST rst_host
`endif
`ifndef SYSTEM_RESET_SDRAM
`define SYSTEM_RESET_SDRAM rst_sdram
`endif
`ifndef SYSTEM_RESET_ETH_RX
`define SYSTEM_RESET_ETH_RX host.rgmii_receive.rst_rx
`endif
`ifndef SYSTEM_RESET_CORE
`define SYSTEM_RESET_CORE rst_core
`endif
`ifndef SYSTEM_RESET_LEFT
`define SYSTEM_RESET_LEFT rst_link_left
`endif
`ifndef SYSTEM_RESET_RIGHT
`define SYSTEM_RESET_RIGHT rst_link_right
`endif

module system_tb;

    // board clocks
    reg osc_run = 1'b1;
    reg ref_run = 1'b1;
    reg osc_clk = 1'b0;
    reg ref_clk = 1'b0;

    always #19999.26 osc_clk = osc_run ? ~osc_clk : 1'b0;
    always #4000 ref_clk = ref_run ? ~ref_clk : 1'b0;

    // configuration state: 0 none, 1 fallback, 2 operational
    localparam NONE = 0, FALLBACK = 1, OPERATIONAL = 2;

    // planted faults of the testbench's own behaviour
    reg plant_long_reset, plant_reference_on, plant_dead_port;

    initial begin
        plant_long_reset = $test$plusargs("plant_long_reset");
        plant_reference_on = $test$plusargs("plant_reference_on");
        plant_dead_port = $test$plusargs("plant_dead_port");
    end

    integer active = NONE;
    reg     port_works = 1'b1;
    reg     power = 1'b1;

    // pins seen by the board
    wire       rgmii_rx_clk, rgmii_rx_ctl;
    wire [3:0] rgmii_rxd;
    wire       rgmii_tx_clk, rgmii_tx_ctl;
    wire [3:0] rgmii_txd;
    wire       phy_mdc;
    tri1       phy_mdio;
    wire       phy_reset_n;
    wire       sdram_clk, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm;
    wire [11:0] sdram_a;
    wire [1:0] sdram_ba;
    tri0 [31:0] sdram_dq;
    wire       flash_cs_n, flash_clk;
    tri1 [3:0] flash_dq;
    wire       programn_n;
    wire [1:0] status;
    wire [1:0] track_lane;
    wire [11:0] stub_lane;
    wire       sync_lane;

    // images
    wire       fallback_on = active == FALLBACK;
    wire       operational_on = active == OPERATIONAL;

    wire       fb_rgmii_tx_clk, fb_rgmii_tx_ctl, fb_phy_mdc, fb_phy_reset_n;
    wire [3:0] fb_rgmii_txd;
    wire       fb_sdram_clk, fb_sdram_ras_n, fb_sdram_cas_n, fb_sdram_we_n, fb_sdram_dqm;
    wire [11:0] fb_sdram_a;
    wire [1:0] fb_sdram_ba;
    wire       fb_flash_cs_n, fb_programn_n;
    wire [1:0] fb_status, fb_track_lane;

    l1tf_top #(
        .OPERATIONAL (0)
        `SYSTEM_TOP_PARAMETERS
    ) fallback (
        .ref_clk      (fallback_on ? ref_clk : 1'b0),
        .osc_clk      (fallback_on ? osc_clk : 1'b0),
        .stub_lane    (fallback_on ? stub_lane : 12'd0),
        .sync_lane    (fallback_on ? sync_lane : 1'b0),
        .track_lane   (fb_track_lane),
        .rgmii_rx_clk (fallback_on ? rgmii_rx_clk : 1'b0),
        .rgmii_rxd    (fallback_on ? rgmii_rxd : 4'd0),
        .rgmii_rx_ctl (fallback_on ? rgmii_rx_ctl : 1'b0),
        .rgmii_tx_clk (fb_rgmii_tx_clk),
        .rgmii_txd    (fb_rgmii_txd),
        .rgmii_tx_ctl (fb_rgmii_tx_ctl),
        .phy_mdc      (fb_phy_mdc),
        .phy_mdio     (phy_mdio),
        .sdram_clk    (fb_sdram_clk),
        .sdram_a      (fb_sdram_a),
        .sdram_ba     (fb_sdram_ba),
        .sdram_ras_n  (fb_sdram_ras_n),
        .sdram_cas_n  (fb_sdram_cas_n),
        .sdram_we_n   (fb_sdram_we_n),
        .sdram_dqm    (fb_sdram_dqm),
        .sdram_dq     (sdram_dq),
        .flash_cs_n   (fb_flash_cs_n),
        .flash_dq     (flash_dq),
        .phy_reset_n  (fb_phy_reset_n),
        .programn_n   (fb_programn_n),
        .status       (fb_status)
    );

`ifdef SYSTEM_OPERATIONAL
    wire       op_rgmii_tx_clk, op_rgmii_tx_ctl, op_phy_mdc, op_phy_reset_n;
    wire [3:0] op_rgmii_txd;
    wire       op_sdram_clk, op_sdram_ras_n, op_sdram_cas_n, op_sdram_we_n, op_sdram_dqm;
    wire [11:0] op_sdram_a;
    wire [1:0] op_sdram_ba;
    wire       op_flash_cs_n, op_programn_n;
    wire [1:0] op_status, op_track_lane;
    wire       op_port = operational_on && port_works;

    l1tf_top #(
        .OPERATIONAL (1)
        `SYSTEM_TOP_PARAMETERS
    ) operational (
        .ref_clk      (operational_on ? ref_clk : 1'b0),
        .osc_clk      (operational_on ? osc_clk : 1'b0),
        .stub_lane    (operational_on ? stub_lane : 12'd0),
        .sync_lane    (operational_on ? sync_lane : 1'b0),
        .track_lane   (op_track_lane),
        .rgmii_rx_clk (op_port ? rgmii_rx_clk : 1'b0),
        .rgmii_rxd    (op_port ? rgmii_rxd : 4'd0),
        .rgmii_rx_ctl (op_port ? rgmii_rx_ctl : 1'b0),
        .rgmii_tx_clk (op_rgmii_tx_clk),
        .rgmii_txd    (op_rgmii_txd),
        .rgmii_tx_ctl (op_rgmii_tx_ctl),
        .phy_mdc      (op_phy_mdc),
        .phy_mdio     (phy_mdio),
        .sdram_clk    (op_sdram_clk),
        .sdram_a      (op_sdram_a),
        .sdram_ba     (op_sdram_ba),
        .sdram_ras_n  (op_sdram_ras_n),
        .sdram_cas_n  (op_sdram_cas_n),
        .sdram_we_n   (op_sdram_we_n),
        .sdram_dqm    (op_sdram_dqm),
        .sdram_dq     (sdram_dq),
        .flash_cs_n   (op_flash_cs_n),
        .flash_dq     (flash_dq),
        .phy_reset_n  (op_phy_reset_n),
        .programn_n   (op_programn_n),
        .status       (op_status)
    );

    wire op_flash_clk = operational.`SYSTEM_FLASH_CLOCK;
`else
    wire       op_rgmii_tx_clk = 1'b0, op_rgmii_tx_ctl = 1'b0, op_phy_mdc = 1'b1, op_phy_reset_n = 1'b0;
    wire [3:0] op_rgmii_txd = 4'd0;
    wire       op_sdram_clk = 1'b0, op_sdram_ras_n = 1'b1, op_sdram_cas_n = 1'b1, op_sdram_we_n = 1'b1;
    wire       op_sdram_dqm = 1'b1;
    wire [11:0] op_sdram_a = 12'd0;
    wire [1:0] op_sdram_ba = 2'd0;
    wire       op_flash_cs_n = 1'b1, op_programn_n = 1'b1;
    wire [1:0] op_status = 2'd0, op_track_lane = 2'd0;
    wire       op_port = 1'b0;
    wire       op_flash_clk = 1'b0;
`endif

    wire fb_flash_clk = fallback.`SYSTEM_FLASH_CLOCK;

    // Pins of an unconfigured device float, and the board's pull-ups hold the SDRAM at NOP,
    // the flash deselected and PROGRAMN high. The PHY reset has a pull-down.
    assign rgmii_tx_clk = fallback_on ? fb_rgmii_tx_clk : op_port ? op_rgmii_tx_clk : 1'b0;
    assign rgmii_txd    = fallback_on ? fb_rgmii_txd    : op_port ? op_rgmii_txd    : 4'd0;
    assign rgmii_tx_ctl = fallback_on ? fb_rgmii_tx_ctl : op_port ? op_rgmii_tx_ctl : 1'b0;
    assign phy_mdc      = fallback_on ? fb_phy_mdc      : operational_on ? op_phy_mdc : 1'b1;
    assign phy_reset_n  = fallback_on ? fb_phy_reset_n : operational_on ? op_phy_reset_n : 1'b0;
    assign sdram_clk    = fallback_on ? fb_sdram_clk   : operational_on ? op_sdram_clk   : 1'b0;
    assign sdram_a      = fallback_on ? fb_sdram_a     : operational_on ? op_sdram_a     : 12'hFFF;
    assign sdram_ba     = fallback_on ? fb_sdram_ba    : operational_on ? op_sdram_ba    : 2'b11;
    assign sdram_ras_n  = fallback_on ? fb_sdram_ras_n : operational_on ? op_sdram_ras_n : 1'b1;
    assign sdram_cas_n  = fallback_on ? fb_sdram_cas_n : operational_on ? op_sdram_cas_n : 1'b1;
    assign sdram_we_n   = fallback_on ? fb_sdram_we_n  : operational_on ? op_sdram_we_n  : 1'b1;
    assign sdram_dqm    = fallback_on ? fb_sdram_dqm   : operational_on ? op_sdram_dqm   : 1'b1;
    assign flash_cs_n   = !power ? 1'b1 : fallback_on ? fb_flash_cs_n : operational_on ? op_flash_cs_n : 1'b1;
    assign flash_clk    = fallback_on ? fb_flash_clk   : operational_on ? op_flash_clk   : 1'b0;
    assign programn_n   = fallback_on ? fb_programn_n  : operational_on ? op_programn_n  : 1'b1;
    assign status       = fallback_on ? fb_status      : operational_on ? op_status      : 2'b00;
    assign track_lane   = fallback_on ? fb_track_lane  : operational_on ? op_track_lane  : 2'b00;

    // board parts
    wire       line_clk, link_up;
    wire [7:0] line_rx_data, line_tx_data;
    wire       line_rx_valid, line_rx_error, line_tx_valid, line_tx_error, line_tx_strobe;

    rgmii_phy phy (
        .reset_n        (phy_reset_n),
        .rx_clk         (rgmii_rx_clk),
        .rxd            (rgmii_rxd),
        .rx_ctl         (rgmii_rx_ctl),
        .tx_clk         (rgmii_tx_clk),
        .txd            (rgmii_txd),
        .tx_ctl         (rgmii_tx_ctl),
        .mdc            (phy_mdc),
        .mdio           (phy_mdio),
        .line_clk       (line_clk),
        .link_up        (link_up),
        .line_rx_data   (line_rx_data),
        .line_rx_valid  (line_rx_valid),
        .line_rx_error  (line_rx_error),
        .line_tx_data   (line_tx_data),
        .line_tx_valid  (line_tx_valid),
        .line_tx_error  (line_tx_error),
        .line_tx_strobe (line_tx_strobe)
    );

    qspi_flash #(
        .TIME_SCALE    (`SYSTEM_FLASH_SCALE),
        .PROGRAM_SCALE (`SYSTEM_PROGRAM_SCALE)
    ) flash (
        .power (power),
        .clk   (flash_clk),
        .cs_n  (flash_cs_n),
        .dq    (flash_dq)
    );

    sdr_sdram #(
        .T_POWER_UP (`SYSTEM_SDRAM_POWER_UP)
    ) sdram (
        .clk   (sdram_clk),
        .a     (sdram_a),
        .ba    (sdram_ba),
        .ras_n (sdram_ras_n),
        .cas_n (sdram_cas_n),
        .we_n  (sdram_we_n),
        .dqm   (sdram_dqm),
        .dq    (sdram_dq)
    );

    // host link
    wire              command_valid;
    wire [8*16-1:0]   verb;
    wire [8*256-1:0]  first, second;
    wire [63:0]       first_hex, first_decimal, second_decimal;
    reg               command_done = 1'b0;
    reg  [8*256-1:0]  reply_text = 0;
    wire              attached;

    host_link link (
        .line_clk       (line_clk),
        .link_up        (link_up),
        .line_rx_data   (line_rx_data),
        .line_rx_valid  (line_rx_valid),
        .line_rx_error  (line_rx_error),
        .line_tx_data   (line_tx_data),
        .line_tx_valid  (line_tx_valid),
        .line_tx_error  (line_tx_error),
        .line_tx_strobe (line_tx_strobe),
        .command_valid  (command_valid),
        .command_verb   (verb),
        .command_first  (first),
        .command_second (second),
        .command_first_hex (first_hex),
        .command_first_decimal (first_decimal),
        .command_second_decimal (second_decimal),
        .command_done   (command_done),
        .stop           (reconfigure || !power),
        .reply_text     (reply_text),
        .attached       (attached)
    );

    // stub and sync lanes, only where the datapath is built, because thirteen serial lanes
    // cost most of the simulation time
`ifdef SYSTEM_OPERATIONAL
    lane_source lanes (
        .ref_clk   (ref_clk),
        .stub_lane (stub_lane),
        .sync_lane (sync_lane)
    );
`else
    assign stub_lane = 12'd0;
    assign sync_lane = 1'b0;
`endif

    // A low pulse on PROGRAMN starts a configuration from the running image's boot address,
    // which the script restarts the simulation for, because a configured image starts fresh.
    // Pulses under 25 ns are rejected and pulses from 55 ns accepted (assumed from the ECP5
    // data sheet), and a pulse between the two is flagged. A PROGRAMN that is low from the
    // wake-up of a configuration is counted in wakeup_lows, and +waive_wakeup_programn ignores it
    // so that the other tests can run past it.
    realtime programn_fall;
    real     programn_accept = 55.0;
    integer  wakeup_lows = 0;
    integer  programn_errors = 0;
    reg      waive_wakeup = 1'b0;
    reg      low_at_wakeup = 1'b0;

    initial begin
        waive_wakeup = $test$plusargs("waive_wakeup_programn");
        if ($value$plusargs("programn_min_ns=%f", programn_accept))
            $display("system_tb: PROGRAMN pulses under %0.0f ns are ignored", programn_accept);
    end

    // device configuration
    localparam [23:0] JUMP_ADDRESS = 24'hFFFF00;

    integer      configurations = 0;
    integer      programn_pulses = 0;
    reg  [23:0]  boot_address = 24'd0;
    reg  [23:0]  next_boot = 24'd0;
    reg  [23:0]  image_boot_address = 24'd0;
    reg          reconfigure = 1'b0;
    reg  [8*64-1:0] configuration_note = "";
    real         configure_time = `SYSTEM_CONFIGURE_TIME;

    function [31:0] flash_word(input [23:0] address);
        flash_word = {flash.memory[address], flash.memory[address + 1], flash.memory[address + 2],
                      flash.memory[address + 3]};
    endfunction

    // CRC-32 as zlib computes it
    function [31:0] crc_step(input [31:0] crc, input [7:0] data);
        integer bit_index;
        begin
            crc_step = crc ^ data;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                crc_step = crc_step[0] ? (crc_step >> 1) ^ 32'hEDB88320 : crc_step >> 1;
        end
    endfunction

    // An image tag is the preamble FFFFBDB3, "L1TF", the image (0 fallback, 1 operational),
    // flags (bit 0 host port works), the boot address it carries, the body length and a CRC-32
    // over the tag and the body.
    function integer image_at(input [23:0] address);
        integer   position, body;
        reg [31:0] crc;
        begin
            image_at = -1;
            if (flash_word(address) == 32'hFFFFBDB3 && flash_word(address + 4) == 32'h4C315446) begin
                body = flash_word(address + 16);
                if (body <= 24'h3FFFE0) begin
                    crc = 32'hFFFFFFFF;
                    for (position = 0; position < 20; position = position + 1)
                        crc = crc_step(crc, flash.memory[address + position]);
                    for (position = 0; position < body; position = position + 1)
                        crc = crc_step(crc, flash.memory[address + 32 + position]);
                    if (~crc == flash_word(address + 20))
                        image_at = flash.memory[address + 8];
                end
            end
        end
    endfunction

    // The jump command holds the golden address after the read opcode. A planted fault
    // (+plant_no_jump) makes the device ignore it.
    reg plant_no_jump = 1'b0;

    initial plant_no_jump = $test$plusargs("plant_no_jump");

    function integer golden_address;
        integer position;
        begin
            golden_address = -1;
            for (position = 0; position < 240; position = position + 1)
                if (!plant_no_jump && flash.memory[JUMP_ADDRESS + position] == 8'hBD && flash.memory[JUMP_ADDRESS + position + 1] == 8'hB3)
                    if (flash.memory[JUMP_ADDRESS + position + 6] == 8'h7E && flash.memory[JUMP_ADDRESS + position + 10] == 8'h03
                        && golden_address < 0)
                        golden_address = {flash.memory[JUMP_ADDRESS + position + 11], flash.memory[JUMP_ADDRESS + position + 12],
                                          flash.memory[JUMP_ADDRESS + position + 13]};
        end
    endfunction

    task configure(input [23:0] address);
        integer image, golden;
        begin
            active = NONE;
            configuration_note = "configuring";
            configurations = configurations + 1;
            #(configure_time);
            image = image_at(address);
            if (image < 0) begin
                golden = golden_address();
                $display("system_tb: configuration from %06x failed, jump command %0s", address,
                         golden < 0 ? "missing" : "found");
                if (golden >= 0) begin
                    address = golden;
                    image = image_at(address);
                end
            end
            if (image == 0) begin
                active = FALLBACK;
                configuration_note = "fallback";
            end else if (image == 1) begin
`ifdef SYSTEM_OPERATIONAL
                active = OPERATIONAL;
                configuration_note = "operational";
`else
                configuration_note = "operational-not-built";
`endif
            end else begin
                configuration_note = "unconfigured";
            end
            if (image >= 0) begin
                port_works = (flash.memory[address + 9] & 1) && !(plant_dead_port && image == 1);
                image_boot_address = flash_word(address + 12);
            end
            boot_address = address;
            $display("system_tb: configured %0s from %06x at %0t ps, host port %0s", configuration_note, address,
                     $time, port_works ? "working" : "dead");
            check_wakeup;
        end
    endtask

    task check_wakeup;
        begin
            #1;
            if (active != NONE && programn_n == 1'b0) begin
                low_at_wakeup = 1'b1;
                wakeup_lows = wakeup_lows + 1;
                programn_fall = $realtime;
                $display("system_tb: %0sPROGRAMN is low at the wake-up of the configuration at %0t ps",
                         waive_wakeup ? "" : "ERROR ", $time);
            end
        end
    endtask

    always @(negedge programn_n)
        programn_fall = $realtime;

    always @(posedge programn_n) begin
        if (active != NONE && power) begin
            if (low_at_wakeup && waive_wakeup) begin
                $display("system_tb: PROGRAMN low from wake-up for %0.0f ns, waived", ($realtime - programn_fall) / 1000.0);
            end else if (($realtime - programn_fall) / 1000.0 < 25.0) begin
                $display("system_tb: PROGRAMN glitch of %0.0f ns rejected", ($realtime - programn_fall) / 1000.0);
            end else if (($realtime - programn_fall) / 1000.0 < programn_accept) begin
                if (programn_accept <= 55.0) begin
                    programn_errors = programn_errors + 1;
                    $display("system_tb: ERROR PROGRAMN pulse of %0.0f ns, between rejection and acceptance",
                             ($realtime - programn_fall) / 1000.0);
                end
            end else begin
                programn_pulses = programn_pulses + 1;
                $display("system_tb: PROGRAMN pulse of %0.0f ns at %0t ps", ($realtime - programn_fall) / 1000.0, $time);
                next_boot = image_boot_address;
                reconfigure = 1'b1;
                active = NONE;
            end
        end
        low_at_wakeup = 1'b0;
    end

    // startup
    reg [8*256-1:0] flash_path, dump_path;
    integer         start_address;

    initial begin
        if ($test$plusargs("reference_off") && !$test$plusargs("plant_reference_on"))
            ref_run = 1'b0;
        if ($value$plusargs("flash=%s", flash_path))
            flash.load(flash_path);
        if (!$value$plusargs("dump=%s", dump_path))
            dump_path = "";
        if (!$value$plusargs("boot=%h", start_address))
            start_address = 0;
        configure(start_address[23:0]);
    end

    realtime access_start = 0;
    reg      fb_bus_busy = 1'b0, op_bus_busy = 1'b0;

    // register bus probe: writes that ended on the register file's bus, per watched address
    wire        fb_bus_end = fallback.registers.bus_valid && fallback.registers.bus_ready && fallback.registers.bus_write;
    wire [23:0] fb_bus_address = fallback.registers.bus_address;
`ifdef SYSTEM_OPERATIONAL
    wire        op_bus_end = operational.registers.bus_valid && operational.registers.bus_ready
                             && operational.registers.bus_write;
    wire [23:0] op_bus_address = operational.registers.bus_address;
    wire        op_clk_host = operational.registers.clk_host;
`else
    wire        op_bus_end = 1'b0;
    wire [23:0] op_bus_address = 24'd0;
    wire        op_clk_host = 1'b0;
`endif
    wire        fb_clk_host = fallback.registers.clk_host;

    reg  [23:0] watched [0:7];
    integer     watched_writes [0:7];
    integer     watches = 0;
    integer     watch;

    always @(posedge fb_clk_host)
        if (fallback_on && fb_bus_end)
            for (watch = 0; watch < watches; watch = watch + 1)
                if (watched[watch] == fb_bus_address)
                    watched_writes[watch] = watched_writes[watch] + 1;

`ifdef SYSTEM_OPERATIONAL
    always @(posedge op_clk_host) begin
        if (operational_on && operational.registers.bus_valid && !op_bus_busy)
            access_start = $realtime;
        op_bus_busy <= operational.registers.bus_valid && !operational.registers.bus_ready;
    end
`endif

    always @(posedge op_clk_host)
        if (operational_on && op_bus_end)
            for (watch = 0; watch < watches; watch = watch + 1)
                if (watched[watch] == op_bus_address)
                    watched_writes[watch] = watched_writes[watch] + 1;

    // table load probe: loader writes that ended with status 0, with a CRC-32 over the three
    // address bytes and four data bytes of each
    integer    loader_writes = 0;
    reg [31:0] loader_crc = 32'hFFFFFFFF;
    integer    loader_byte;

`ifdef SYSTEM_OPERATIONAL
    always @(posedge op_clk_host)
        if (operational_on && operational.loader_bus_valid && operational.loader_bus_ready
            && operational.loader_bus_status == 2'd0) begin
            loader_writes = loader_writes + 1;
            for (loader_byte = 2; loader_byte >= 0; loader_byte = loader_byte - 1)
                loader_crc = crc_step(loader_crc, operational.loader_bus_address[8 * loader_byte +: 8]);
            for (loader_byte = 3; loader_byte >= 0; loader_byte = loader_byte - 1)
                loader_crc = crc_step(loader_crc, operational.loader_bus_write_data[8 * loader_byte +: 8]);
        end
`endif

    // Cut the power PERCENT of the way into the next flash program or erase that starts within
    // 300 us.
    task cut_power(input [8*256-1:0] kind, input integer percent);
        realtime limit;
        begin
            limit = $realtime + 300.0e6;
            while ($realtime < limit && !((kind == "program" && flash.operation == 1)
                                          || (kind == "erase" && flash.operation == 2)
                                          || (kind == "any" && flash.operation != 0)))
                #20000;
            if ($realtime >= limit) begin
                $sformat(scratch, "nocut %0.0f", $realtime);
                reply(scratch);
            end else begin
                #(flash.operation_length * percent / 100.0);
                power = 1'b0;
                active = NONE;
                osc_run = 1'b0;
                #1000;
                $sformat(scratch, "off %0.0f", $realtime);
                reply(scratch);
            end
        end
    endtask

    // commands of the script
    reg [8*256-1:0] text, scratch;
    reg [15:0]      pair;
    integer position, count;

    task reply(input [8*256-1:0] answer);
        begin
            reply_text = answer;
            command_done = 1'b1;
            wait (!command_valid);
            command_done = 1'b0;
        end
    endtask

`ifdef SYSTEM_OPERATIONAL
    wire [31:0] lane_errors = lanes.errors;
`else
    wire [31:0] lane_errors = 0;
`endif

    function integer model_errors;
        model_errors = flash.errors + sdram.errors + phy.errors + link.errors + lane_errors + programn_errors
                       + (waive_wakeup ? 0 : wakeup_lows);
    endfunction

    always begin
        wait (command_valid);
        if (verb == "status") begin
            begin $sformat(scratch, "status %0s %06x programn %0d reconfigure %0d next %06x errors %0d flash %0d sdram %0d phy %0d link %0d lanes %0d time %0.0f phy_reset_n %0d link_up %0d cs %0d wakeup_programn %0d qe %0d status_writes %0d",
                            configuration_note, boot_address, programn_pulses, reconfigure, next_boot, model_errors(),
                            flash.errors, sdram.errors, phy.errors, link.errors, lane_errors, $realtime, phy_reset_n, link_up, flash.selects, wakeup_lows,
                            flash.quad_enable, flash.status_writes); reply(scratch); end
        end else if (verb == "power") begin
            power = 1'b0;
            active = NONE;
            osc_run = 1'b0;
            #1000;
            begin $sformat(scratch, "off %0.0f", $realtime); reply(scratch); end
        end else if (verb == "dump") begin
            flash.dump(first);
            reply("dumped");
        end else if (verb == "reference") begin
            ref_run = first == "on" || plant_reference_on;
            begin $sformat(scratch, "reference %0s %0.0f", first, $realtime); reply(scratch); end
        end else if (verb == "flash") begin
            text = 0;
            for (position = 0; position < second_decimal && position < 64; position = position + 1)
                begin
                    $sformat(pair, "%02x", flash.memory[first_hex[23:0] + position]);
                    text = {text[8*254-1:0], pair};
                end
            reply(text);
        end else if (verb == "reset") begin
            domain_reset(first, second_decimal);
        end else if (verb == "lanes") begin
            lanes_command;
        end else if (verb == "access") begin
            $sformat(scratch, "access %0.0f", access_start);
            reply(scratch);
        end else if (verb == "cut") begin
            cut_power(first, second_decimal);
        end else if (verb == "watch") begin
            if (watches < 8) begin
                watched[watches] = first_hex[23:0];
                watched_writes[watches] = 0;
                watches = watches + 1;
            end
            reply("watching");
        end else if (verb == "loaded") begin
            if (first == "clear") begin
                loader_writes = 0;
                loader_crc = 32'hFFFFFFFF;
            end
            $sformat(scratch, "loaded %0d %08x", loader_writes, ~loader_crc);
            reply(scratch);
        end else if (verb == "writes") begin
            count = -1;
            for (watch = 0; watch < watches; watch = watch + 1)
                if (watched[watch] == first_hex[23:0])
                    count = watched_writes[watch];
            $sformat(scratch, "writes %0d", count);
            reply(scratch);
        end else begin
            reply({"unknown ", verb});
        end
    end

    // Hold one domain reset for a number of oscillator cycles by forcing its net. The command
    // returns at once with the release time, so the script can time a request against it.
    realtime release_time = 0;
    integer  resets_running = 0;

    task domain_reset(input [8*256-1:0] domain, input integer cycles);
        begin
            if (active == NONE) begin
                reply("no image");
            end else if (domain == "host" || domain == "sdram" || domain == "eth_rx" || domain == "core"
                         || domain == "left" || domain == "right") begin
                force_reset(domain, 1'b1, active == OPERATIONAL);
                release_time = $realtime + 40000.0 * cycles;
                if (plant_long_reset)
                    cycles = 10 * cycles;
                resets_running = resets_running + 1;
                fork
                    begin : hold
                        reg [8*256-1:0] held;
                        reg             image;
                        held = domain;
                        image = active == OPERATIONAL;
                        #(40000.0 * cycles);
                        force_reset(held, 1'b0, image);
                        resets_running = resets_running - 1;
                    end
                join_none
                $sformat(scratch, "holding %0.0f", release_time);
                reply(scratch);
            end else begin
                reply({"unknown domain ", domain});
            end
        end
    endtask

    // start time of the last access on the register file's bus
    always @(posedge fb_clk_host) begin
        if (fallback_on && fallback.registers.bus_valid && !fb_bus_busy)
            access_start = $realtime;
        fb_bus_busy <= fallback.registers.bus_valid && !fallback.registers.bus_ready;
    end

    task force_reset(input [8*256-1:0] domain, input hold, input image);
        begin
            if (!image) begin
                if (hold) begin
                    if (domain == "host")   force fallback.`SYSTEM_RESET_HOST = 1'b1;
                    if (domain == "sdram")  force fallback.`SYSTEM_RESET_SDRAM = 1'b1;
                    if (domain == "eth_rx") force fallback.`SYSTEM_RESET_ETH_RX = 1'b1;
                    if (domain == "core")   force fallback.`SYSTEM_RESET_CORE = 1'b1;
                    if (domain == "left")   force fallback.`SYSTEM_RESET_LEFT = 1'b1;
                    if (domain == "right")  force fallback.`SYSTEM_RESET_RIGHT = 1'b1;
                end else begin
                    if (domain == "host")   release fallback.`SYSTEM_RESET_HOST;
                    if (domain == "sdram")  release fallback.`SYSTEM_RESET_SDRAM;
                    if (domain == "eth_rx") release fallback.`SYSTEM_RESET_ETH_RX;
                    if (domain == "core")   release fallback.`SYSTEM_RESET_CORE;
                    if (domain == "left")   release fallback.`SYSTEM_RESET_LEFT;
                    if (domain == "right")  release fallback.`SYSTEM_RESET_RIGHT;
                end
            end
`ifdef SYSTEM_OPERATIONAL
            else begin
                if (hold) begin
                    if (domain == "host")   force operational.`SYSTEM_RESET_HOST = 1'b1;
                    if (domain == "sdram")  force operational.`SYSTEM_RESET_SDRAM = 1'b1;
                    if (domain == "eth_rx") force operational.`SYSTEM_RESET_ETH_RX = 1'b1;
                    if (domain == "core")   force operational.`SYSTEM_RESET_CORE = 1'b1;
                    if (domain == "left")   force operational.`SYSTEM_RESET_LEFT = 1'b1;
                    if (domain == "right")  force operational.`SYSTEM_RESET_RIGHT = 1'b1;
                end else begin
                    if (domain == "host")   release operational.`SYSTEM_RESET_HOST;
                    if (domain == "sdram")  release operational.`SYSTEM_RESET_SDRAM;
                    if (domain == "eth_rx") release operational.`SYSTEM_RESET_ETH_RX;
                    if (domain == "core")   release operational.`SYSTEM_RESET_CORE;
                    if (domain == "left")   release operational.`SYSTEM_RESET_LEFT;
                    if (domain == "right")  release operational.`SYSTEM_RESET_RIGHT;
                end
            end
`endif
        end
    endtask

    task lanes_command;
`ifndef SYSTEM_OPERATIONAL
        reply("no lanes in this build");
`else
        begin
            if (first == "start") begin
                lanes.start(second);
                begin $sformat(scratch, "lanes %0d periods", lanes.periods); reply(scratch); end
            end else if (first == "state") begin
                begin $sformat(scratch, "lanes period %0d of %0d boundary %0.0f", lanes.period, lanes.periods, lanes.boundary_time); reply(scratch); end
            end else begin
                reply("unknown lanes command");
            end
        end
`endif
    endtask

    // end of the run
    // Handshakes with the link wait on levels, because an edge set by a suspended process was
    // missed in the Verilator build.
    always begin
        wait (attached);
        wait (!attached);
        if (dump_path != 0)
            flash.dump(dump_path);
        $display("system_tb: end at %0t ps, %0d model errors (flash %0d, sdram %0d, phy %0d, link %0d, lanes %0d)",
                 $time, model_errors(), flash.errors, sdram.errors, phy.errors, link.errors, lane_errors);
        $finish;
    end

endmodule
