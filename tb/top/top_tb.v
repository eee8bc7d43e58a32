// Track finder top-level testbench
`timescale 1ps/1fs
`default_nettype none

`ifndef TB_MAX_FRAMES
`define TB_MAX_FRAMES 4096
`endif
`ifndef TB_HOST_CLOCK
`define TB_HOST_CLOCK dut.registers.clk_host
`endif
`ifndef TB_HOST_RESET
`define TB_HOST_RESET dut.registers.rst_host
`endif
`ifndef TB_HOST_RESET_NET
`define TB_HOST_RESET_NET dut.rst_host
`endif
`ifndef TB_CORE_RESET
`define TB_CORE_RESET dut.rst_core
`endif
`ifndef TB_LINK_RESET
`define TB_LINK_RESET dut.rst_link_right
`endif
// Shorten the PHY reset from 10 ms to 2 us. The stand-in has no such parameter.
`ifndef TB_TOP_PARAMETERS
`ifdef TB_FORCED_BUS
`define TB_TOP_PARAMETERS
`else
`define TB_TOP_PARAMETERS #(.PHY_RESET_CYCLES(250))
`endif
`endif
// The frame replay stand-in has no link clocks, so their checks are only built with TB_LINK_CLOCKS.
`ifdef TB_LINK_CLOCKS
`define TB_LINK_LEFT_RESET dut.rst_link_left
`define TB_LINK_CLOCK dut.clk_link_right
`define TB_LINK_LEFT_CLOCK dut.clk_link_left
`endif

module top_tb;
    `include "line_code.vh"

    localparam integer CHARACTER = 20000;
    localparam integer CYCLE = 8000;
    localparam integer PERIOD_CHARACTERS = 250;
    localparam integer LEAD_PERIODS = 3;
    localparam integer NO_PERIOD = -1000000;
    localparam integer MAX_FRAMES = `TB_MAX_FRAMES;
    localparam integer MAX_WORDS = 50 * `TB_MAX_FRAMES;
    localparam [23:0] ADDRESS_ID = 24'h000000, ADDRESS_VERSION = 24'h000004, ADDRESS_CONTROL = 24'h000008,
                      ADDRESS_STATUS = 24'h00000C, ADDRESS_LATENCY = 24'h000010,
                      ADDRESS_CHI2_CUT_6 = 24'h000014, ADDRESS_CHI2_CUT_5 = 24'h000018,
                      ADDRESS_DUP_SHARE = 24'h00001C, ADDRESS_SKEW_WINDOW = 24'h000020,
                      ADDRESS_LANE_ALIGNED = 24'h000040, ADDRESS_EVENTS = 24'h000044,
                      ADDRESS_LANE_ERRORS = 24'h000080;

    // results
    integer passed = 0, failed = 0;

    task check;
        input            condition;
        input [8*80-1:0] name;
        begin
            if (condition) begin
                passed = passed + 1;
                $display("  ok   %0s", name);
            end else begin
                failed = failed + 1;
                $display("  FAIL %0s", name);
            end
        end
    endtask

    task finish;
        begin
            $display("%0d passed, %0d failed", passed, failed);
            if (failed != 0)
                $fatal(1);
            $finish(0);
        end
    endtask

    task fatal_input;
        input [8*120-1:0] message;
        begin
            $display("top_tb: %0s", message);
            failed = failed + 1;
            finish;
        end
    endtask

    // run settings
    reg [8*200-1:0] case_dir, path;
    integer idle_periods, tail_periods, tolerance, timeout_us, latency_offset, align_timeout_us;
    integer core_reset_period, core_reset_offset, sync_drop_period, sync_drop_count;
    integer fault_lane, fault_period, fault_characters, retrain_periods, core_reset_bit;
    integer link_reset_period, link_reset_offset, link_reset_bit, host_reset_period, host_reset_offset;
    integer ref_drop_period, ref_drop_offset, ref_drop_us;
    integer fault;
    integer align_bound_us, retrain_bound_us, tail_frames;
    reg [12:0] dead_lanes, fault_lanes;

    initial begin
        if (!$value$plusargs("case=%s", case_dir))
            case_dir = "";
        if (!$value$plusargs("idle=%d", idle_periods)) idle_periods = 0;
        if (!$value$plusargs("align_timeout_us=%d", align_timeout_us)) align_timeout_us = 3000;
        if (!$value$plusargs("tail=%d", tail_periods)) tail_periods = 3;
        if (!$value$plusargs("tolerance=%d", tolerance)) tolerance = 1;
        if (!$value$plusargs("latency_offset=%d", latency_offset)) latency_offset = 0;
        if (!$value$plusargs("timeout_us=%d", timeout_us)) timeout_us = 0;
        if (!$value$plusargs("core_reset_period=%d", core_reset_period)) core_reset_period = -1;
        if (!$value$plusargs("core_reset_offset=%d", core_reset_offset)) core_reset_offset = 1000;
        if (!$value$plusargs("core_reset_bit=%d", core_reset_bit)) core_reset_bit = 3;
        if (!$value$plusargs("link_reset_period=%d", link_reset_period)) link_reset_period = -1;
        if (!$value$plusargs("link_reset_offset=%d", link_reset_offset)) link_reset_offset = 1000;
        if (!$value$plusargs("link_reset_bit=%d", link_reset_bit)) link_reset_bit = 4;
        if (!$value$plusargs("host_reset_period=%d", host_reset_period)) host_reset_period = -1;
        if (!$value$plusargs("host_reset_offset=%d", host_reset_offset)) host_reset_offset = 1000;
        if (!$value$plusargs("ref_drop_period=%d", ref_drop_period)) ref_drop_period = -1;
        if (!$value$plusargs("ref_drop_offset=%d", ref_drop_offset)) ref_drop_offset = 1000;
        if (!$value$plusargs("ref_drop_us=%d", ref_drop_us)) ref_drop_us = 5;
        if (!$value$plusargs("sync_drop_period=%d", sync_drop_period)) sync_drop_period = -1;
        if (!$value$plusargs("sync_drop_count=%d", sync_drop_count)) sync_drop_count = 3;
        if (!$value$plusargs("fault_lane=%d", fault_lane)) fault_lane = -1;
        if (!$value$plusargs("fault_period=%d", fault_period)) fault_period = 2;
        if (!$value$plusargs("fault_characters=%d", fault_characters)) fault_characters = 100;
        if (!$value$plusargs("retrain_periods=%d", retrain_periods)) retrain_periods = 4;
        if (!$value$plusargs("fault=%d", fault)) fault = 0;
        if (!$value$plusargs("dead_lanes=%h", dead_lanes)) dead_lanes = 13'd0;
        if (!$value$plusargs("fault_lanes=%h", fault_lanes)) fault_lanes = 13'd0;
        if (fault_lane >= 0) fault_lanes[fault_lane] = 1'b1;
        if (!$value$plusargs("align_bound_us=%d", align_bound_us)) align_bound_us = 0;
        if (!$value$plusargs("retrain_bound_us=%d", retrain_bound_us)) retrain_bound_us = 0;
        tail_frames = $test$plusargs("tail_frames");
        if (dead_lanes[12])
            fatal_input("the sync lane cannot be a dead lane");
    end

    // +id_only ends the run once ID and VERSION are read
    reg id_only;
    initial id_only = $test$plusargs("id_only");

    // clocks: the reference is exact, the board oscillator runs 37 ppm fast
    reg ref_grid = 1'b0, ref_run = 1'b1, osc_clk = 1'b0;
    always #4000 ref_grid = ~ref_grid;
    // A dropout gates the reference on its own grid, so it returns in phase with the lanes.
    wire ref_clk = ref_grid && ref_run;
    always #19999.26 osc_clk = ~osc_clk;

    // input lanes, 0 to 11 data and 12 sync
    function integer lane_skew;
        input integer lane;
        begin
            case (lane)
                0: lane_skew = 300;    1: lane_skew = 2700;   2: lane_skew = 1100;   3: lane_skew = 4900;
                4: lane_skew = 650;    5: lane_skew = 3800;   6: lane_skew = 5600;   7: lane_skew = 1900;
                8: lane_skew = 420;    9: lane_skew = 3300;  10: lane_skew = 6100;  11: lane_skew = 2300;
                default: lane_skew = 1500;
            endcase
        end
    endfunction

    localparam integer SYNC_SKEW = 1500;
    localparam integer WANDER = 300;
    localparam integer WANDER_PERIOD = 40000000;

    reg  [8:0]  lane_character [0:12];
    wire [31:0] lane_count [0:12];
    reg  [12:0] lane_mute = 13'd0, lane_slip = 13'd0, lane_corrupt = 13'd0;
    wire [12:0] lane_serial;

    genvar g;
    generate
        for (g = 0; g < 13; g = g + 1) begin : input_lane
            tb_serial_tx #(.SKEW(lane_skew(g)), .WANDER(WANDER), .WANDER_PERIOD(WANDER_PERIOD),
                           .WANDER_PHASE(3100000 * g)) transmitter (
                .character(lane_character[g]), .mute(lane_mute[g]), .slip(lane_slip[g]),
                .corrupt(lane_corrupt[g]), .serial(lane_serial[g]), .count(lane_count[g]));

            always @(lane_count[g])
                lane_character[g] = source_character(g, lane_count[g]);
            initial
                lane_character[g] = 9'h1BC;
        end
    endgenerate

    // device
    wire [1:0]  track_lane;
    wire        rgmii_tx_clk, rgmii_tx_ctl, phy_mdc, phy_mdio;
    wire [3:0]  rgmii_txd, flash_dq;
`ifdef TB_FORCED_BUS
    reg         rgmii_rx_clk = 1'b0;
    wire [3:0]  rgmii_rxd = 4'd0;
    wire        rgmii_rx_ctl = 1'b0;
    always #4001 rgmii_rx_clk = ~rgmii_rx_clk;
`else
    wire        rgmii_rx_clk, rgmii_rx_ctl;
    wire [3:0]  rgmii_rxd;
`endif
    wire        sdram_clk, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm;
    wire [11:0] sdram_a;
    wire [1:0]  sdram_ba, status;
    wire [31:0] sdram_dq;
    wire        flash_cs_n, phy_reset_n, programn_n;

    l1tf_top `TB_TOP_PARAMETERS dut (
        .ref_clk(ref_clk), .osc_clk(osc_clk),
        .stub_lane(lane_serial[11:0]), .sync_lane(lane_serial[12]), .track_lane(track_lane),
        .rgmii_rx_clk(rgmii_rx_clk), .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl),
        .rgmii_tx_clk(rgmii_tx_clk), .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl),
        .phy_mdc(phy_mdc), .phy_mdio(phy_mdio),
        .sdram_clk(sdram_clk), .sdram_a(sdram_a), .sdram_ba(sdram_ba), .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
        .flash_cs_n(flash_cs_n), .flash_dq(flash_dq), .phy_reset_n(phy_reset_n), .programn_n(programn_n),
        .status(status));

    // ------------------------------------------------------------------
    // case files

    reg [8*1200-1:0] line;
    integer          line_length;

    // read the next line that is not blank or a comment, 0 at the end of the file
    function integer next_line;
        input integer file;
        integer code, first;
        begin
            next_line = 0;
            code = 1;
            while (code > 0 && next_line == 0) begin
                line = 0;
                code = $fgets(line, file);
                line_length = code;
                while (line_length > 0 && (line[7:0] == 8'h0A || line[7:0] == 8'h0D)) begin
                    line = line >> 8;
                    line_length = line_length - 1;
                end
                if (code > 0 && line_length > 0) begin
                    first = line[8*line_length-1 -: 8];
                    if (!(first == "#" || (first == "/" && line_length > 1 && line[8*line_length-9 -: 8] == "/")))
                        next_line = 1;
                end
            end
        end
    endfunction

    function integer hex_digit;
        input [7:0] c;
        begin
            if (c >= "0" && c <= "9") hex_digit = c - "0";
            else if (c >= "a" && c <= "f") hex_digit = c - "a" + 10;
            else if (c >= "A" && c <= "F") hex_digit = c - "A" + 10;
            else hex_digit = -1;
        end
    endfunction

    // tokens of the current line, without $sscanf because Verilator keeps the leading zero bytes of a reg
    integer token_start [0:7], token_length [0:7], tokens, token_ok;

    task split_line;
        integer k;
        reg [7:0] c;
        begin
            tokens = 0;
            for (k = line_length - 1; k >= 0; k = k - 1) begin
                c = line[8*k +: 8];
                if (c == " " || c == 8'h09) begin
                    if (tokens > 0 && token_length[tokens - 1] < 0)
                        token_length[tokens - 1] = token_start[tokens - 1] - k;
                end else if (tokens == 0 || token_length[tokens - 1] >= 0) begin
                    if (tokens < 8) begin
                        token_start[tokens] = k;
                        token_length[tokens] = -1;
                    end
                    tokens = tokens + 1;
                end
            end
            if (tokens > 0 && tokens <= 8 && token_length[tokens - 1] < 0)
                token_length[tokens - 1] = token_start[tokens - 1] + 1;
        end
    endtask

    // token i as text, right-aligned like a string literal
    function [8*32-1:0] token_text;
        input integer i;
        integer k;
        begin
            token_text = 0;
            for (k = 0; k < token_length[i] && k < 32; k = k + 1)
                token_text = {token_text[8*31-1:0], line[8*(token_start[i] - k) +: 8]};
        end
    endfunction

    // token i as a number, decimal or 0x hex; token_ok is cleared when it is neither
    function integer token_value;
        input integer i;
        integer k, d, base, first;
        reg [7:0] c;
        begin
            token_value = 0;
            base = 10;
            first = 0;
            if (token_length[i] > 2 && line[8*token_start[i] +: 8] == "0" &&
                (line[8*(token_start[i] - 1) +: 8] == "x" || line[8*(token_start[i] - 1) +: 8] == "X")) begin
                base = 16;
                first = 2;
            end
            for (k = first; k < token_length[i]; k = k + 1) begin
                c = line[8*(token_start[i] - k) +: 8];
                d = hex_digit(c);
                if (d < 0 || d >= base)
                    token_ok = 0;
                token_value = base * token_value + d;
            end
        end
    endfunction

    // lanes.txt is read a few periods ahead into a ring of four periods
    integer     lanes_file, case_periods, periods_loaded;
    reg [9:0]   ring [0:4*13*PERIOD_CHARACTERS-1];
    reg [15:0]  period_event [0:MAX_FRAMES-1];
    reg         period_has_boundary [0:MAX_FRAMES-1];
    integer     idle_characters;

    task load_period;
        integer lane, position, k, digits, value, d, base;
        reg [7:0] c;
        begin
            base = (periods_loaded % 4) * 13 * PERIOD_CHARACTERS;
            for (lane = 0; lane < 13 && case_periods < 0; lane = lane + 1) begin
                if (!next_line(lanes_file)) begin
                    if (lane != 0)
                        fatal_input("lanes.txt ends inside a period");
                    case_periods = periods_loaded;
                end else begin
                    position = 0;
                    digits = 0;
                    value = 0;
                    for (k = line_length - 1; k >= -1; k = k - 1) begin
                        c = k >= 0 ? line[8*k +: 8] : " ";
                        if (c == " " || c == 8'h09) begin
                            if (digits == 3 && position < PERIOD_CHARACTERS && value <= 512) begin
                                ring[base + lane * PERIOD_CHARACTERS + position] = value[9:0];
                                position = position + 1;
                            end else if (digits != 0) begin
                                $display("top_tb: lanes.txt period %0d lane %0d character %0d is not three hex digits",
                                         periods_loaded, lane, position);
                                fatal_input("unparsable lanes.txt");
                            end
                            digits = 0;
                            value = 0;
                        end else begin
                            d = hex_digit(c);
                            if (d < 0) begin
                                $display("top_tb: lanes.txt period %0d lane %0d has '%c'", periods_loaded, lane, c);
                                fatal_input("unparsable lanes.txt");
                            end
                            value = 16 * value + d;
                            digits = digits + 1;
                        end
                    end
                    if (position != PERIOD_CHARACTERS) begin
                        $display("top_tb: lanes.txt period %0d lane %0d has %0d characters", periods_loaded, lane,
                                 position);
                        fatal_input("unparsable lanes.txt");
                    end
                end
            end
            if (case_periods < 0) begin
                if (periods_loaded >= MAX_FRAMES)
                    fatal_input("lanes.txt has more periods than TB_MAX_FRAMES");
                k = base + 12 * PERIOD_CHARACTERS;
                period_has_boundary[periods_loaded] = ring[k] == 10'h13C && ring[k + 1][9:8] == 2'b00 &&
                                                      ring[k + 2][9:8] == 2'b00;
                if (period_has_boundary[periods_loaded])
                    period_event[periods_loaded] = {ring[k + 1][7:0], ring[k + 2][7:0]};
                else
                    period_event[periods_loaded] = periods_loaded == 0 ? 16'd0
                                                                       : period_event[periods_loaded - 1] + 16'd1;
                periods_loaded = periods_loaded + 1;
            end
        end
    endtask

    // delay of each lane's stream in characters, for the late sync lane
    integer lane_delay [0:12];
    integer n;
    initial
        for (n = 0; n < 13; n = n + 1)
            lane_delay[n] = 0;

    // set by a lead_frames line in scenario.txt
    reg lead_frames = 1'b0;

    // character of a lane at its index on the common character grid
    function [8:0] source_character;
        input integer lane;
        input [31:0]  count;
        integer index, period, position;
        reg [15:0] lead_number;
        begin
            index = count - idle_characters - lane_delay[lane];
            source_character = 9'h1BC;
            // The sync lane sends boundaries in the lead periods, so the counter is phased and
            // past its first event, whose early lanes are bad, when the case starts. With
            // lead_frames the data lanes send empty frames there too, each at its own skew.
            if (idle_characters > 0 && index < 0 && index >= -LEAD_PERIODS * PERIOD_CHARACTERS) begin
                period = -((-index - 1) / PERIOD_CHARACTERS) - 1;
                position = index - period * PERIOD_CHARACTERS;
                lead_number = lead_event(period);
                if (lane == 12) begin
                    if (position == 0)
                        source_character = 9'h13C;
                    else if (position == 1)
                        source_character = {1'b0, lead_number[15:8]};
                    else if (position == 2)
                        source_character = {1'b0, lead_number[7:0]};
                end else if (lead_frames)
                    source_character = empty_frame_character(lead_number, position);
            end
            if (idle_characters > 0 && index >= 0) begin
                period = index / PERIOD_CHARACTERS;
                position = index % PERIOD_CHARACTERS;
                if (case_periods < 0 || period < case_periods) begin
                    if (period >= periods_loaded)
                        $display("top_tb: lanes.txt read too late for period %0d", period);
                    source_character = ring[((period % 4) * 13 + lane) * PERIOD_CHARACTERS + position];
                end else if (lane == 12 && position < 3) begin
                    // keep the boundaries going after the case so the last events close normally
                    source_character = position == 0 ? 9'h13C :
                        position == 1 ? {1'b0, tail_event(period) >> 8} : {1'b0, tail_event(period) & 8'hFF};
                end else if (tail_frames && lane < 12) begin
                    source_character = empty_frame_character(tail_event(period), position);
                end
            end
        end
    endfunction

    // With +tail_frames the data lanes send frames without stubs after the case, so the events
    // after a long retrain are still checked.
    function [15:0] lane_crc16;
        input [15:0] crc;
        input [7:0]  data;
        integer i;
        begin
            lane_crc16 = crc;
            for (i = 7; i >= 0; i = i - 1)
                lane_crc16 = {lane_crc16[14:0], 1'b0} ^ ((lane_crc16[15] ^ data[i]) ? 16'h1021 : 16'h0000);
        end
    endfunction

    function [8:0] empty_frame_character;
        input [15:0]  number;
        input integer position;
        reg [15:0] crc;
        begin
            crc = lane_crc16(lane_crc16(lane_crc16(16'hFFFF, number[15:8]), number[7:0]), 8'h00);
            case (position)
                0: empty_frame_character = 9'h1FB;
                1: empty_frame_character = {1'b0, number[15:8]};
                2: empty_frame_character = {1'b0, number[7:0]};
                246: empty_frame_character = 9'h1FD;
                247: empty_frame_character = 9'h000;
                248: empty_frame_character = {1'b0, crc[15:8]};
                249: empty_frame_character = {1'b0, crc[7:0]};
                default: empty_frame_character = 9'h1BC;
            endcase
        end
    endfunction

    function [15:0] tail_event;
        input integer period;
        begin
            tail_event = period_event[case_periods - 1] + period - case_periods + 1;
        end
    endfunction

    // keep lanes.txt three periods ahead of the lanes
    initial begin
        wait (idle_characters > 0);
        forever begin
            @(lane_count[12]);
            if (case_periods < 0 && lane_count[12] >= idle_characters + PERIOD_CHARACTERS * (periods_loaded - 3) + 10)
                load_period;
        end
    end

    // Invalid symbols. A character written 200 in lanes.txt has bit 9 set in the ring. Its transmitter
    // encodes D.0.0 from bits 8:0, which leaves the running disparity as it was, and the symbol sent is
    // forced to D.1 with the alternate D.x.7 code, which is invalid, neutral and keeps the disparity too.
    localparam [9:0] INVALID_NEGATIVE = 10'b0111011000, INVALID_POSITIVE = 10'b1000100111;
    integer invalid_sent = 0, probe_lane = -1, probe_sent = 0;

    function source_invalid;
        input integer lane;
        input [31:0]  count;
        integer index, period;
        begin
            index = count - idle_characters - lane_delay[lane];
            period = index / PERIOD_CHARACTERS;
            source_invalid = 1'b0;
            if (idle_characters > 0 && index >= 0 && (case_periods < 0 || period < case_periods))
                source_invalid = ring[((period % 4) * 13 + lane) * PERIOD_CHARACTERS + index % PERIOD_CHARACTERS][9];
        end
    endfunction

    generate
        for (g = 0; g < 13; g = g + 1) begin : invalid_symbol
            reg forced = 1'b0;

            // force the symbol for one character, from the count that selects it to the next
            always @(lane_count[g]) begin
                if (forced) begin
                    release input_lane[g].transmitter.symbol;
                    forced = 1'b0;
                end
                if (source_invalid(g, lane_count[g])) begin
                    if (input_lane[g].transmitter.disparity)
                        force input_lane[g].transmitter.symbol = INVALID_POSITIVE;
                    else
                        force input_lane[g].transmitter.symbol = INVALID_NEGATIVE;
                    forced = 1'b1;
                    invalid_sent = invalid_sent + 1;
                    if (g == probe_lane)
                        probe_sent = probe_sent + 1;
                    $display("%t top_tb: lane %0d character %0d of period %0d sent as an invalid symbol", $realtime,
                             g, (lane_count[g] - idle_characters - lane_delay[g]) % PERIOD_CHARACTERS,
                             (lane_count[g] - idle_characters - lane_delay[g]) / PERIOD_CHARACTERS);
                end
            end
        end
    endgenerate

    // A receiver of the testbench watches the lane of the first invalid symbol in the first three
    // periods, so a symbol that does not reach the pins as a code error fails the run.
    wire        probe_serial = probe_lane >= 0 ? lane_serial[probe_lane] : 1'b0;
    wire [8:0]  probe_character;
    wire        probe_strobe, probe_code_error, probe_disparity_error, probe_aligned;
    wire [63:0] probe_time;
    wire [31:0] probe_losses, probe_realignments;
    integer     probe_code_errors = 0, probe_disparity_errors = 0, probe_index;

    tb_serial_rx probe (
        .serial(probe_serial), .character(probe_character), .strobe(probe_strobe), .code_error(probe_code_error),
        .disparity_error(probe_disparity_error), .start_time(probe_time), .aligned(probe_aligned),
        .losses(probe_losses), .realignments(probe_realignments));

    always @(posedge probe_strobe) begin
        probe_code_errors = probe_code_errors + probe_code_error;
        probe_disparity_errors = probe_disparity_errors + probe_disparity_error;
    end

    // pick the lane once the first three periods are loaded
    initial begin
        #2;
        for (probe_index = 0; probe_index < 3 * 13 * PERIOD_CHARACTERS && probe_lane < 0;
             probe_index = probe_index + 1)
            if (ring[probe_index][9])
                probe_lane = (probe_index / PERIOD_CHARACTERS) % 13;
        if (probe_lane >= 0)
            $display("top_tb: lane %0d carries an invalid symbol and is watched by the testbench", probe_lane);
    end

    // expected.txt
    reg [63:0] expected_word [0:MAX_WORDS-1];
    reg [15:0] expected_event [0:MAX_FRAMES-1];
    integer    expected_first [0:MAX_FRAMES-1];
    integer    expected_count [0:MAX_FRAMES-1];
    integer    expected_frames;

    task read_expected;
        integer file, number, words, total, k, i, d;
        reg [63:0] value;
        begin
            file = $fopen({case_dir, "/expected.txt"}, "r");
            if (file == 0)
                fatal_input("cannot open expected.txt");
            expected_frames = 0;
            total = 0;
            while (next_line(file)) begin
                split_line;
                token_ok = tokens == 4 && token_text(0) == "frame" && token_text(2) == "words";
                number = token_value(1);
                words = token_value(3);
                if (!token_ok || words < 2 || words > 50)
                    fatal_input("unparsable frame line in expected.txt");
                if (expected_frames >= MAX_FRAMES || total + words > MAX_WORDS)
                    fatal_input("expected.txt has more frames than TB_MAX_FRAMES");
                expected_event[expected_frames] = number;
                expected_first[expected_frames] = total;
                expected_count[expected_frames] = words;
                for (k = 0; k < words; k = k + 1) begin
                    if (!next_line(file) || line_length != 16)
                        fatal_input("expected.txt frame word is not 16 hex digits");
                    value = 0;
                    for (i = 15; i >= 0; i = i - 1) begin
                        d = hex_digit(line[8*i +: 8]);
                        if (d < 0)
                            fatal_input("expected.txt frame word is not 16 hex digits");
                        value = {value[59:0], d[3:0]};
                    end
                    expected_word[total] = value;
                    total = total + 1;
                end
                expected_frames = expected_frames + 1;
            end
            $fclose(file);
            $display("top_tb: expected.txt holds %0d frames, %0d words", expected_frames, total);
            if (expected_frames == 0)
                fatal_input("expected.txt holds no frame");
        end
    endtask

    // last pattern of data/bank.hex, rewritten unchanged after a core reset
    reg [53:0] last_pattern;

    task read_last_pattern;
        integer file, k, i, d;
        begin
            file = $fopen("data/bank.hex", "r");
            if (file == 0)
                fatal_input("cannot open data/bank.hex");
            for (k = 0; k < 14336; k = k + 1)
                if (!next_line(file) || line_length != 14)
                    fatal_input("data/bank.hex does not hold 14,336 patterns of 14 digits");
            last_pattern = 0;
            for (i = 13; i >= 0; i = i - 1) begin
                d = hex_digit(line[8*i +: 8]);
                last_pattern = {last_pattern[49:0], d[3:0]};
            end
            $fclose(file);
        end
    endtask

    // config.txt
    reg [31:0] config_latency, config_chi2_cut_6, config_chi2_cut_5, config_dup_share, config_skew_window;

    task read_config;
        integer file, value;
        reg [8*32-1:0] name;
        begin
            config_latency = 813;
            config_chi2_cut_6 = 2048;
            config_chi2_cut_5 = 1536;
            config_dup_share = 3;
            config_skew_window = 16;
            file = $fopen({case_dir, "/config.txt"}, "r");
            if (file == 0)
                fatal_input("cannot open config.txt");
            while (next_line(file)) begin
                split_line;
                token_ok = tokens == 2;
                name = token_text(0);
                value = token_value(1);
                if (!token_ok)
                    fatal_input("unparsable line in config.txt");
                if (name == "LATENCY") config_latency = value;
                else if (name == "CHI2_CUT_6") config_chi2_cut_6 = value;
                else if (name == "CHI2_CUT_5") config_chi2_cut_5 = value;
                else if (name == "DUP_SHARE") config_dup_share = value;
                else if (name == "SKEW_WINDOW") config_skew_window = value;
                else fatal_input("unknown name in config.txt");
            end
            $fclose(file);
            $display("top_tb: LATENCY %0d, CHI2_CUT_6 %0d, CHI2_CUT_5 %0d, DUP_SHARE %0d, SKEW_WINDOW %0d",
                     config_latency, config_chi2_cut_6, config_chi2_cut_5, config_dup_share, config_skew_window);
        end
    endtask

    // ------------------------------------------------------------------
    // register accesses

    integer    bus_errors = 0;
    reg        access_busy = 1'b0;
    reg [31:0] block_word [0:31];

    // Lead from posting an access to its bus cycle, and the time to its answer, last measured. A
    // reset command must take effect within 2 us of its bus cycle.
    integer    access_lead = 0, access_time = 0, reset_limit = 2000;

    // run on to a moment, at once if it has passed
    task wait_until;
        input [63:0] moment;
        begin
            if (moment > $time)
                #(moment - $time);
        end
    endtask

    // one access through the host port at a time
    task claim_access;
        begin
            while (access_busy)
                @(negedge access_busy);
            access_busy = 1'b1;
        end
    endtask

    // The register file's bus ports are forced for the accesses that must land in the first host
    // cycles after a reset, which a request through the host port cannot reach.
    task forced_access;
        input         write;
        input  [23:0] address;
        input  [31:0] data;
        output [31:0] read_data;
        output [1:0]  bus_status;
        integer cycles;
        begin
            @(posedge `TB_HOST_CLOCK);
            #100;
            force dut.registers.bus_valid = 1'b1;
            force dut.registers.bus_write = write;
            force dut.registers.bus_address = address;
            force dut.registers.bus_write_data = data;
            cycles = 0;
            @(posedge `TB_HOST_CLOCK);
            while (dut.registers.bus_ready !== 1'b1 && cycles < 2000) begin
                @(posedge `TB_HOST_CLOCK);
                cycles = cycles + 1;
            end
            read_data = dut.registers.bus_read_data;
            bus_status = cycles < 2000 ? dut.registers.bus_status : 2'd2;
            #100;
            force dut.registers.bus_valid = 1'b0;
            @(posedge `TB_HOST_CLOCK);
            #100;
            release dut.registers.bus_valid;
            release dut.registers.bus_write;
            release dut.registers.bus_address;
            release dut.registers.bus_write_data;
            if (cycles >= 2000) begin
                $display("%t top_tb: bus access to %h never completed", $realtime, address);
                bus_errors = bus_errors + 1;
            end
        end
    endtask

`ifdef TB_FORCED_BUS
    // The stand-in has no host port, so every access is forced.

    task host_access;
        input         write;
        input  [23:0] address;
        input  [31:0] data;
        input integer count;
        output [1:0]  bus_status;
        integer k;
        reg [1:0] status;
        begin
            claim_access;
            bus_status = 0;
            for (k = 0; k < count; k = k + 1) begin
                forced_access(write, address + 4 * k, data, block_word[k], status);
                if (status > bus_status)
                    bus_status = status;
            end
            access_busy = 1'b0;
        end
    endtask
`else
    // RGMII PHY and the host link. tb/top/run_top.py takes each access from the link's command
    // pipe and runs it through the host client, so the frames on the pins are the client's own.
    wire            line_clk, link_up, line_rx_valid, line_rx_error, line_tx_valid, line_tx_error;
    wire            line_tx_strobe, command_valid, host_attached;
    wire [7:0]      line_rx_data, line_tx_data;
    wire [8*16-1:0] command_verb;
    wire [8*256-1:0] command_first, command_second;
    wire [63:0]     command_first_hex, command_first_decimal, command_second_decimal;
    reg             command_done = 1'b0, access_pending = 1'b0;
    reg [8*256-1:0] reply_text = 0;

    rgmii_phy phy (
        .reset_n(phy_reset_n), .rx_clk(rgmii_rx_clk), .rxd(rgmii_rxd), .rx_ctl(rgmii_rx_ctl),
        .tx_clk(rgmii_tx_clk), .txd(rgmii_txd), .tx_ctl(rgmii_tx_ctl), .mdc(phy_mdc), .mdio(phy_mdio),
        .line_clk(line_clk), .link_up(link_up), .line_rx_data(line_rx_data), .line_rx_valid(line_rx_valid),
        .line_rx_error(line_rx_error), .line_tx_data(line_tx_data), .line_tx_valid(line_tx_valid),
        .line_tx_error(line_tx_error), .line_tx_strobe(line_tx_strobe));

    host_link link (
        .line_clk(line_clk), .link_up(link_up), .line_rx_data(line_rx_data), .line_rx_valid(line_rx_valid),
        .line_rx_error(line_rx_error), .line_tx_data(line_tx_data), .line_tx_valid(line_tx_valid),
        .line_tx_error(line_tx_error), .line_tx_strobe(line_tx_strobe),
        .command_valid(command_valid), .command_verb(command_verb), .command_first(command_first),
        .command_second(command_second), .command_first_hex(command_first_hex),
        .command_first_decimal(command_first_decimal), .command_second_decimal(command_second_decimal),
        .command_done(command_done), .stop(access_pending), .reply_text(reply_text), .attached(host_attached));

    reg [8*64-1:0]  access_request;
    reg             access_done = 1'b0, access_watch = 1'b0;
    reg [23:0]      access_address;
    reg             access_write;
    reg [1:0]       access_status;
    reg [63:0]      access_posted;
    integer         access_words;

    // post the access as a run stops, take the words and status back
    integer c;
    always @(posedge command_valid) begin
        if (command_verb == "access" && access_pending) begin
            reply_text = access_request;
            access_pending = 1'b0;
        end else if (command_verb == "result" && access_busy && !access_done) begin
            for (c = 0; c < 256 && command_first[8 * c +: 8] != 8'h00; c = c + 1)
                ;
            access_words = c / 8;
            for (c = 0; c < access_words && c < 32; c = c + 1)
                block_word[c] = text_word(command_first, access_words - 1 - c);
            access_status = command_second_decimal;
            access_done = 1'b1;
            reply_text = "ok";
        end else begin
            reply_text = "refused";
        end
        command_done = 1'b1;
        wait (!command_valid);
        command_done = 1'b0;
    end

    function [31:0] text_word;
        input [8*256-1:0] text;
        input integer     index;
        integer k, digit;
        begin
            text_word = 0;
            for (k = 7; k >= 0; k = k - 1) begin
                digit = hex_digit(text[8 * (8 * index + k) +: 8]);
                text_word = {text_word[27:0], digit[3:0]};
            end
        end
    endfunction

    // take the lead at the access's own cycle on the register bus
    always @(posedge `TB_HOST_CLOCK)
        if (access_watch && dut.registers.bus_valid === 1'b1 && dut.registers.bus_address === access_address &&
            dut.registers.bus_write === access_write) begin
            access_lead = $time - access_posted;
            access_watch = 1'b0;
        end

    task host_access;
        input         write;
        input  [23:0] address;
        input  [31:0] data;
        input integer count;
        output [1:0]  bus_status;
        begin
            claim_access;
            if (!host_attached)
                fatal_input("no host link, run top_tb through tb/top/run_top.py");
            if (write)
                $sformat(access_request, "write %06x %08x", address, data);
            else
                $sformat(access_request, "read %06x %0d", address, count);
            access_address = address;
            access_write = write;
            access_done = 1'b0;
            access_posted = $time;
            access_watch = 1'b1;
            access_pending = 1'b1;
            wait (access_done || !host_attached);
            if (!access_done)
                fatal_input("the host link closed during an access");
            bus_status = access_words == (write ? 1 : count) ? access_status : 2'd2;
            access_time = $time - access_posted;
            access_watch = 1'b0;
            access_busy = 1'b0;
        end
    endtask
`endif

    task bus_access;
        input         write;
        input  [23:0] address;
        input  [31:0] data;
        output [31:0] read_data;
        output [1:0]  bus_status;
        begin
            host_access(write, address, data, 1, bus_status);
            read_data = block_word[0];
        end
    endtask

    reg [31:0] read_data;
    reg [1:0]  bus_status;

    task write_register;
        input [23:0] address;
        input [31:0] data;
        begin
            bus_access(1'b1, address, data, read_data, bus_status);
            if (bus_status != 2'd0) begin
                $display("%t top_tb: write %h to %h ended with status %0d", $realtime, data, address, bus_status);
                bus_errors = bus_errors + 1;
            end
        end
    endtask

    task read_register;
        input  [23:0] address;
        output [31:0] data;
        begin
            bus_access(1'b0, address, 32'd0, data, bus_status);
            if (bus_status != 2'd0) begin
                $display("%t top_tb: read of %h ended with status %0d", $realtime, address, bus_status);
                bus_errors = bus_errors + 1;
            end
        end
    endtask

    // count words from incrementing addresses in one request, into block_word
    task read_block;
        input [23:0]  address;
        input integer count;
        begin
            host_access(1'b0, address, 32'd0, count, bus_status);
            if (bus_status != 2'd0) begin
                $display("%t top_tb: block read of %0d words at %h ended with status %0d", $realtime, count,
                         address, bus_status);
                bus_errors = bus_errors + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // scenario.txt: lane skews, timed register writes, lanes of either state

    localparam integer MAX_WRITES = 16;
    // The default LATENCY covers the slowest event at grade 8, so only a frame sent at a lower
    // LATENCY may go out late.
    localparam integer ON_TIME_LATENCY = 813;
    localparam integer WRITE_MARGIN = 100000;

    integer    lane_skew_cycles [0:11];
    reg [11:0] skewed_lanes = 12'd0;
    reg [11:0] lane_either [0:MAX_FRAMES-1];
    integer    timed_writes = 0, write_errors = 0;
    integer    write_period [0:MAX_WRITES-1], write_cycle [0:MAX_WRITES-1];
    reg [23:0] write_address [0:MAX_WRITES-1];
    reg [31:0] write_value [0:MAX_WRITES-1];
    reg        framed [0:65535];
    integer    framed_twice = 0, slot_latency, shown_latency = -1, writes_done = 0, e;
    reg        late_free, slot_changed, scenario_read = 1'b0;
    integer    grid_breaks [0:1], grid_latency;
    reg [63:0] grid_free_until = 0;

    initial begin
        for (e = 0; e < MAX_FRAMES; e = e + 1)
            lane_either[e] = 12'd0;
        for (e = 0; e < 65536; e = e + 1)
            framed[e] = 1'b0;
        grid_breaks[0] = 0;
        grid_breaks[1] = 0;
    end

    function [23:0] config_address;
        input [8*32-1:0] name;
        begin
            if (name == "LATENCY") config_address = ADDRESS_LATENCY;
            else if (name == "CHI2_CUT_6") config_address = ADDRESS_CHI2_CUT_6;
            else if (name == "CHI2_CUT_5") config_address = ADDRESS_CHI2_CUT_5;
            else if (name == "DUP_SHARE") config_address = ADDRESS_DUP_SHARE;
            else if (name == "SKEW_WINDOW") config_address = ADDRESS_SKEW_WINDOW;
            else config_address = 24'hFFFFFF;
        end
    endfunction

    // token i as a decimal number with an optional minus sign
    task signed_token;
        input  integer i;
        output integer number;
        begin
            if (token_length[i] > 1 && line[8*token_start[i] +: 8] == "-") begin
                token_start[i] = token_start[i] - 1;
                token_length[i] = token_length[i] - 1;
                number = -token_value(i);
            end else begin
                number = token_value(i);
            end
        end
    endtask

    function integer floor_divide;
        input integer numerator;
        input integer denominator;
        begin
            floor_divide = numerator >= 0 ? numerator / denominator
                                          : -((denominator - 1 - numerator) / denominator);
        end
    endfunction

    task read_scenario;
        integer file, number, period, cycle;
        reg [8*32-1:0] keyword;
        begin
            file = $fopen({case_dir, "/scenario.txt"}, "r");
            if (file != 0) begin
                while (next_line(file)) begin
                    split_line;
                    keyword = token_text(0);
                    token_ok = 1;
                    if (keyword == "lead_frames" && tokens == 1) begin
                        lead_frames = 1'b1;
                    end else if (keyword == "skew" && tokens == 3) begin
                        number = token_value(1);
                        signed_token(2, cycle);
                        if (number > 11 || cycle < -60 || cycle > 60)
                            token_ok = 0;
                        else begin
                            lane_skew_cycles[number] = cycle;
                            skewed_lanes[number] = 1'b1;
                        end
                    end else if (keyword == "write" && tokens == 5 && timed_writes < MAX_WRITES) begin
                        period = token_value(1);
                        cycle = token_value(2);
                        write_address[timed_writes] = config_address(token_text(3));
                        write_value[timed_writes] = token_value(4);
                        write_period[timed_writes] = period;
                        write_cycle[timed_writes] = cycle;
                        if (write_address[timed_writes] == 24'hFFFFFF || cycle >= 625)
                            token_ok = 0;
                        else if (timed_writes > 0 && write_period[timed_writes - 1] * 625 +
                                 write_cycle[timed_writes - 1] >= period * 625 + cycle)
                            token_ok = 0;
                        timed_writes = timed_writes + 1;
                    end else if (keyword == "either" && tokens == 3) begin
                        period = token_value(1);
                        number = token_value(2);
                        if (period >= MAX_FRAMES || number > 12'hFFF)
                            token_ok = 0;
                        else
                            lane_either[period] = number;
                    end else begin
                        token_ok = 0;
                    end
                    if (!token_ok)
                        fatal_input("unparsable line in scenario.txt");
                end
                $fclose(file);
                $display("top_tb: scenario.txt skews lanes %h, %0d timed writes", skewed_lanes, timed_writes);
            end
        end
    endtask

    // Send a skewed data lane whole characters early or late through its stream delay, and the
    // remaining bits late with slips, to the bit nearest its skew against the sync lane.
    integer skew_lane, skew_bits;
    initial begin
        #2;
        read_scenario;
        scenario_read = 1'b1;
        for (skew_lane = 0; skew_lane < 12; skew_lane = skew_lane + 1)
            if (skewed_lanes[skew_lane]) begin
                skew_bits = floor_divide(SYNC_SKEW + lane_skew_cycles[skew_lane] * CYCLE - lane_skew(skew_lane) +
                                         1000, 2000);
                lane_delay[skew_lane] = floor_divide(skew_bits, 10);
                $display("top_tb: lane %0d skewed %0d link cycles, %0d characters and %0d bits from its own skew",
                         skew_lane, lane_skew_cycles[skew_lane], lane_delay[skew_lane],
                         skew_bits - 10 * lane_delay[skew_lane]);
                repeat (skew_bits - 10 * lane_delay[skew_lane]) begin
                    lane_slip[skew_lane] = 1'b1;
                    #CHARACTER;
                    lane_slip[skew_lane] = 1'b0;
                    #CHARACTER;
                end
            end
    end

    // Post each timed write one write lead early, so it reaches the bus at its moment. A write
    // request is longer than a read, so the lead is first measured on a write to SCRATCH.
    localparam [23:0] SCRATCH_ADDRESS = 24'h000024;
    integer    timed, landed, write_lead;
    reg [31:0] timed_read;
    reg [63:0] write_moment, write_posted;
    initial begin
        wait (idle_characters > 0 && scenario_read);
        grid_latency = config_latency;
        if (timed_writes > 0)
            write_register(SCRATCH_ADDRESS, 32'd0);
        write_lead = access_lead;
        for (timed = 0; timed < timed_writes; timed = timed + 1) begin
            write_moment = boundary_time(write_period[timed]) + write_cycle[timed] * CYCLE;
            wait_until(write_moment - write_lead);

            // A frame starts at a whole link cycle and a character lasts 2.5, so a LATENCY that
            // moves the frame within its character moves the character grid of the track lanes,
            // which may break one idle character on each lane, as the phasing does.
            if (write_address[timed] == ADDRESS_LATENCY && write_value[timed] % 5 != grid_latency % 5) begin
                grid_breaks[0] = 1;
                grid_breaks[1] = 1;
                grid_free_until = write_moment + (625 + write_value[timed]) * CYCLE;
            end
            if (write_address[timed] == ADDRESS_LATENCY)
                grid_latency = write_value[timed];
            write_posted = $time;
            write_register(write_address[timed], write_value[timed]);
            write_lead = access_lead;
            landed = write_posted + access_lead - write_moment;
            $display("%t top_tb: write %0d to %h landed %0.1f link cycles after the boundary of period %0d",
                     $realtime, write_value[timed], write_address[timed],
                     write_cycle[timed] + $itor(landed) / CYCLE, write_period[timed]);
            read_register(write_address[timed], timed_read);
            if (landed > WRITE_MARGIN || landed < -WRITE_MARGIN || timed_read != write_value[timed]) begin
                $display("%t top_tb: timed write %0d %0d ns off its moment, reads back %0d", $realtime, timed,
                         landed / 1000, timed_read);
                write_errors = write_errors + 1;
            end
            writes_done = writes_done + 1;
        end
    end

    // LATENCY of an event's frame: the value in effect at its old slot, or for an event in flight
    // at a LATENCY write, whichever of the two lies nearer the frame's offset from its boundary
    task take_slot;
        input integer period;
        input integer offset;
        integer w, moment_gap;
        begin
            slot_latency = config_latency;
            for (w = 0; w < timed_writes; w = w + 1)
                if (write_address[w] == ADDRESS_LATENCY) begin
                    moment_gap = (boundary_time(write_period[w]) + write_cycle[w] * CYCLE) -
                                 (boundary_time(period + 1) + slot_latency * CYCLE);
                    if (moment_gap > WRITE_MARGIN)
                        ;
                    else if (period > write_period[w] ||
                             distance(offset, write_value[w]) < distance(offset, slot_latency))
                        slot_latency = write_value[w];
                end
            late_free = slot_latency < ON_TIME_LATENCY;
            slot_changed = slot_latency != shown_latency;
            if (slot_changed && timed_writes > 0)
                $display("%t top_tb: frames from period %0d on taken at LATENCY %0d%0s", $realtime, period,
                         slot_latency, late_free ? ", where they may be late" : "");
            shown_latency = slot_latency;
        end
    endtask

    function integer distance;
        input integer offset;
        input integer latency;
        begin
            distance = offset > latency * CYCLE ? offset - latency * CYCLE : latency * CYCLE - offset;
        end
    endfunction

    // every event number at most once, outside the free periods of a link reset or dropout
    task note_frame;
        input [15:0] number;
        input        free;
        begin
            if (framed[number] && !free) begin
                framed_twice = framed_twice + 1;
                $display("%t top_tb: event %0d framed a second time", $realtime, number);
            end
            framed[number] = 1'b1;
        end
    endtask

    task scenario_checks;
        begin
            check(framed_twice == 0, "no event is framed twice");
            if (timed_writes > 0)
                check(write_errors == 0 && writes_done == timed_writes,
                      "every timed write lands at its moment and reads back");
        end
    endtask

    // ------------------------------------------------------------------
    // first event after phasing, with lead_frames

    // The accepted range may be off the window by a small fixed amount, so a lane whose header
    // came less than this from the boundary may take either state in the first event.
    localparam integer FIRST_EVENT_EDGE = 2;

    reg [LEAD_PERIODS-1:0] lead_framed = 0;
    integer lead_bad, first_event_errors = 0, later_lead_errors = 0;

    // The sync lane must be aligned before the first lead boundary, so that the counter phases
    // there. A run with +idle must leave at least one idle period before the lead for it.
    initial begin
        wait (scenario_read);
        if (lead_frames && idle_periods > 0 && idle_periods <= LEAD_PERIODS)
            fatal_input("lead_frames needs +idle=4 or more, or no +idle");
        if (lead_frames)
            $display("top_tb: data lanes send empty frames in the %0d lead periods", LEAD_PERIODS);
    end

    // offset of a data lane's header from the sync lane's K28.1 at the pins, in ps
    function integer header_offset;
        input integer lane;
        begin
            header_offset = skewed_lanes[lane] ? lane_skew_cycles[lane] * CYCLE : lane_skew(lane) - SYNC_SKEW;
        end
    endfunction

    // The counter phases at the first lead boundary, so that event is never framed, and the first
    // frame is the next event. Its lanes whose header came before the boundary are bad, those
    // after it are good, and every later event has no bad lane.
    task check_lead_frame;
        input  integer period;
        input  [15:0]  number;
        input  integer words;
        input  [63:0]  header;
        output integer errors;
        integer    lane;
        reg [11:0] must_set, must_clear;
        begin
            errors = 0;
            lead_framed[period + LEAD_PERIODS] = 1'b1;
            if (period == -LEAD_PERIODS) begin
                $display("%t top_tb: event %h starts at the phasing boundary and is framed", $realtime, number);
                errors = 1;
            end else begin
                must_set = 12'd0;
                must_clear = 12'hFFF;

                // sort the lanes of the first event by their header offset
                if (period == 1 - LEAD_PERIODS)
                    for (lane = 0; lane < 12; lane = lane + 1) begin
                        must_set[lane] = header_offset(lane) <= -FIRST_EVENT_EDGE * CYCLE;
                        must_clear[lane] = header_offset(lane) >= FIRST_EVENT_EDGE * CYCLE;
                    end

                if ((header[35:24] & must_set) != must_set || (header[35:24] & must_clear) != 0)
                    errors = errors + 1;
                if (words != 2 || header[47:36] != 0 || header[23:0] != 0) begin
                    $display("%t top_tb: event %h header %h, %0d words, expected an empty frame without flags",
                             $realtime, number, header, words);
                    errors = errors + 1;
                end
                $display("%t top_tb: %0s event %h: bad_lanes %h, must set %h, must clear %h%0s", $realtime,
                         period == 1 - LEAD_PERIODS ? "first event after phasing," : "lead", number,
                         header[35:24], must_set, must_clear, errors != 0 ? ", wrong" : "");
                if ((header[35:24] & must_clear) != 0)
                    $display("%t top_tb: event %h marks on-time lanes %h bad", $realtime, number,
                             header[35:24] & must_clear);
                if ((header[35:24] & must_set) != must_set)
                    $display("%t top_tb: event %h leaves early lanes %h good", $realtime, number,
                             must_set & ~header[35:24]);
                if (period == 1 - LEAD_PERIODS)
                    first_event_errors = first_event_errors + errors;
                else
                    later_lead_errors = later_lead_errors + errors;
            end
        end
    endtask

    task first_event_checks;
        begin
            if (lead_frames) begin
                check(!lead_framed[0], "the event at the phasing boundary is not framed");
                check(lead_framed[1] && first_event_errors == 0,
                      "first event after phasing: early lanes bad, on-time lanes good");
                check(&lead_framed[LEAD_PERIODS-1:2] && later_lead_errors == 0,
                      "later lead events: empty frames, no lane bad");
            end
        end
    endtask

    // ------------------------------------------------------------------
    // output lanes

    wire [8:0]  rx_character [0:1];
    wire        rx_strobe [0:1], rx_code_error [0:1], rx_disparity_error [0:1], rx_aligned [0:1];
    wire [63:0] rx_time [0:1];
    wire [31:0] rx_losses [0:1], rx_realignments [0:1];

    // a lane's frame: start time and bytes, handed over at the K28.5 after it
    reg  [7:0]  lane_byte [0:1][0:255];
    integer     lane_bytes [0:1], lane_ready [0:1], lane_in_frame [0:1];
    reg  [63:0] lane_start [0:1], lane_end [0:1];
    integer     stray_characters = 0, code_errors = 0, lane_overruns = 0;
    reg         output_free = 1'b0;

    generate
        for (g = 0; g < 2; g = g + 1) begin : output_lane
            tb_serial_rx receiver (
                .serial(track_lane[g]), .character(rx_character[g]), .strobe(rx_strobe[g]),
                .code_error(rx_code_error[g]), .disparity_error(rx_disparity_error[g]),
                .start_time(rx_time[g]), .aligned(rx_aligned[g]), .losses(rx_losses[g]),
                .realignments(rx_realignments[g]));

            initial begin
                lane_bytes[g] = 0;
                lane_ready[g] = 0;
                lane_in_frame[g] = 0;
            end

            always @(posedge rx_strobe[g]) begin
                if (output_free) begin
                    // the link domain is in reset or recovering, its lanes are not checked
                    lane_in_frame[g] = 0;
                    lane_ready[g] = 0;
                end else if ((rx_code_error[g] || rx_disparity_error[g]) && grid_breaks[g] > 0 &&
                             $time < grid_free_until && !lane_in_frame[g]) begin
                    grid_breaks[g] = grid_breaks[g] - 1;
                    $display("%t top_tb: track lane %0d breaks one character as its grid moves", $realtime, g);
                end else if (rx_code_error[g] || rx_disparity_error[g]) begin
                    code_errors = code_errors + 1;
                    if (code_errors <= 10)
                        $display("%t top_tb: track lane %0d code or disparity error", $realtime, g);
                    if (lane_in_frame[g])
                        cut_frame(g, "a code or disparity error");
                    lane_in_frame[g] = 0;
                end else if (rx_character[g] == 9'h1FB) begin
                    if (lane_in_frame[g]) begin
                        cut_frame(g, "a K27.7");
                    end else if (lane_ready[g]) begin
                        lane_overruns = lane_overruns + 1;
                        $display("%t top_tb: track lane %0d starts a frame before the last one was taken",
                                 $realtime, g);
                    end
                    lane_in_frame[g] = 1;
                    lane_bytes[g] = 0;
                    lane_start[g] = rx_time[g];
                end else if (rx_character[g] == 9'h1BC) begin
                    if (lane_in_frame[g]) begin
                        lane_in_frame[g] = 0;
                        lane_ready[g] = 1;
                        lane_end[g] = rx_time[g];
                    end
                end else if (lane_in_frame[g] && !rx_character[g][8] && lane_bytes[g] < 256) begin
                    lane_byte[g][lane_bytes[g]] = rx_character[g][7:0];
                    lane_bytes[g] = lane_bytes[g] + 1;
                end else begin
                    // only K28.5 may stand between frames
                    stray_characters = stray_characters + 1;
                    if (stray_characters <= 10)
                        $display("%t top_tb: track lane %0d sends %h outside a frame", $realtime, g,
                                 rx_character[g]);
                    if (lane_in_frame[g])
                        cut_frame(g, "a stray character");
                    lane_in_frame[g] = 0;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // whole frames, and the events that a lower LATENCY leaves unframed

    // longest frame on a lane, 201 characters, and a little more
    localparam integer FRAME_LIMIT = 4100000;
    // The framer decides at its prepare point, about 16 link cycles ahead of the slot, and a write
    // may land 100 ns off its moment, so a slot this close after either may go both ways.
    localparam integer SKIP_MARGIN = 300000;

    integer    frames_cut = 0, frames_recorded = 0, cut_bytes, skips_shown = 0;
    reg [63:0] cut_start = 0;
    reg [63:0] frame_begin [0:MAX_FRAMES-1], frame_end [0:MAX_FRAMES-1];
    reg [15:0] cut_event;
    reg        cut_known;

    // report a lane whose frame stops before its K28.5, with the event from the header on lane 0
    task cut_frame;
        input integer    lane;
        input [8*32-1:0] cause;
        integer f;
        begin
            frames_cut = frames_cut + 1;
            cut_known = 1'b0;
            if (lane_bytes[0] >= 2 && lane_in_frame[0] &&
                lane_start[0] + 1000 >= lane_start[lane] && lane_start[lane] + 1000 >= lane_start[0]) begin
                cut_event = {lane_byte[0][0], lane_byte[0][1]};
                cut_start = lane_start[0];
                cut_known = 1'b1;
            end else if (lane == 1 && cut_start + 1000 >= lane_start[1] && lane_start[1] + 1000 >= cut_start) begin
                cut_known = 1'b1;
            end

            // expected bytes on this lane
            f = cut_known ? expected_of(cut_event) : -1;
            cut_bytes = f < 0 ? 0 : 8 * ((expected_count[f] + 1 - lane) / 2);
            if (cut_known)
                $display("%t top_tb: track lane %0d cuts the frame of event %h by %0s after %0d of %0d bytes",
                         $realtime, lane, cut_event, cause, lane_bytes[lane], cut_bytes);
            else
                $display("%t top_tb: track lane %0d cuts a frame by %0s after %0d bytes", $realtime, lane, cause,
                         lane_bytes[lane]);

            // drop the other lane's half, so it is not joined to the next frame
            if (lane_ready[1 - lane] && lane_start[1 - lane] + 1000 >= lane_start[lane] &&
                lane_start[lane] + 1000 >= lane_start[1 - lane])
                lane_ready[1 - lane] = 0;
        end
    endtask

    // keep the span of every whole frame, from its K27.7 to the later K28.5
    task record_frame;
        begin
            if (frames_recorded < MAX_FRAMES) begin
                frame_begin[frames_recorded] = lane_start[0];
                frame_end[frames_recorded] = lane_end[0] > lane_end[1] ? lane_end[0] : lane_end[1];
                frames_recorded = frames_recorded + 1;
            end
        end
    endtask

    // The LATENCY of a lowering write at which an event may go unframed, or 0. Its old slot is still
    // ahead at the write, and its new slot falls before the write or inside a frame on the lanes.
    function integer skip_latency;
        input integer period;
        integer w, k, in_effect;
        reg [63:0] moment, old_slot, new_slot;
        begin
            skip_latency = 0;
            in_effect = config_latency;
            for (w = 0; w < timed_writes; w = w + 1)
                if (write_address[w] == ADDRESS_LATENCY) begin
                    moment = boundary_time(write_period[w]) + write_cycle[w] * CYCLE;
                    old_slot = boundary_time(period + 1) + (in_effect + latency_offset) * CYCLE;
                    new_slot = boundary_time(period + 1) + (write_value[w] + latency_offset) * CYCLE;
                    if (write_value[w] < in_effect && old_slot + SKIP_MARGIN > moment) begin
                        if (new_slot < moment + SKIP_MARGIN)
                            skip_latency = write_value[w];
                        for (k = 0; k < frames_recorded; k = k + 1)
                            if (new_slot > frame_begin[k] && new_slot < frame_end[k] + SKIP_MARGIN)
                                skip_latency = write_value[w];
                    end
                    in_effect = write_value[w];
                end
        end
    endfunction

    // every period between two frames may go unframed
    function skipped_between;
        input integer first;
        input integer last;
        integer q;
        begin
            skipped_between = first >= 0 && last > first + 1;
            for (q = first + 1; q < last; q = q + 1)
                if (skip_latency(q) == 0)
                    skipped_between = 1'b0;
        end
    endfunction

    // an expected event without a frame that a lower LATENCY may leave out, shown once
    function skip_accepted;
        input integer period;
        integer latency;
        begin
            latency = period >= 0 ? skip_latency(period) : 0;
            skip_accepted = latency != 0;
            if (skip_accepted && skips_shown < 20) begin
                skips_shown = skips_shown + 1;
                $display("top_tb: event %h not framed, its slot at LATENCY %0d is past or inside a frame",
                         period_event[period], latency);
            end
        end
    endfunction

    task whole_frame_checks;
        integer lane;
        begin
            for (lane = 0; lane < 2; lane = lane + 1)
                if (lane_in_frame[lane] && $time > lane_start[lane] + FRAME_LIMIT) begin
                    cut_frame(lane, "the end of the run");
                    lane_in_frame[lane] = 0;
                end
            check(frames_cut == 0, "every frame on the track lanes is whole, K27.7 to K28.5");
        end
    endtask

    // ------------------------------------------------------------------
    // frame checks

    reg [63:0] frame_word [0:63];
    integer    seen_road_ovf = 0, seen_comb_ovf = 0, seen_track_ovf = 0, seen_late = 0, seen_reset = 0;
    integer    seen_sync_err = 0, seen_lane_errors [0:11];
    initial
        for (n = 0; n < 12; n = n + 1)
            seen_lane_errors[n] = 0;
    integer    frames_received = 0, frames_good = 0, frames_bad = 0, frames_extra = 0, words_compared = 0;
    integer    expected_next = 0, slot_errors = 0, latency_errors = 0, late_errors = 0, reported = 0;
    reg [63:0] first_offset;
    reg        have_offset = 1'b0;
    integer    last_frame_period = NO_PERIOD;
    reg [1:0]  frame_seen [0:MAX_FRAMES-1];

    // allowed flags per period: 0 never, 1 must, 2 may
    reg [1:0]  allow_reset [0:MAX_FRAMES-1];
    reg [1:0]  allow_sync_error [0:MAX_FRAMES-1];
    reg [1:0]  allow_bad_lane [0:MAX_FRAMES-1];
    reg        allow_anything [0:MAX_FRAMES-1];

    initial
        for (n = 0; n < MAX_FRAMES; n = n + 1) begin
            frame_seen[n] = 2'd0;
            allow_reset[n] = 2'd0;
            allow_sync_error[n] = 2'd0;
            allow_bad_lane[n] = 2'd0;
            allow_anything[n] = 1'b0;
        end

    function [63:0] boundary_time;
        input integer period;
        begin
            boundary_time = (idle_characters + PERIOD_CHARACTERS * period) * CHARACTER + SYNC_SKEW;
        end
    endfunction

    // period of an event number, NO_PERIOD when no period carries it; the lead periods are negative
    function integer event_period;
        input [15:0] number;
        integer p, limit;
        begin
            event_period = NO_PERIOD;
            for (p = -LEAD_PERIODS; p < 0; p = p + 1)
                if (lead_event(p) == number)
                    event_period = p;
            limit = case_periods < 0 ? periods_loaded : case_periods;
            for (p = 0; p < limit && event_period == NO_PERIOD; p = p + 1)
                if (period_event[p] == number)
                    event_period = p;
            if (event_period == NO_PERIOD && case_periods > 0)
                for (p = case_periods; p < case_periods + tail_periods + 4 && event_period == NO_PERIOD; p = p + 1)
                    if (tail_event(p) == number)
                        event_period = p;
        end
    endfunction

    function [15:0] lead_event;
        input integer period;
        begin
            lead_event = period_event[0] + period;
        end
    endfunction

    function integer expected_of;
        input [15:0] number;
        integer f;
        begin
            expected_of = -1;
            for (f = 0; f < expected_frames && expected_of < 0; f = f + 1)
                if (expected_event[f] == number)
                    expected_of = f;
        end
    endfunction

    task report_mismatch;
        input integer     number;
        input integer     word;
        input [63:0]      got;
        input [63:0]      want;
        begin
            reported = reported + 1;
            if (reported <= 40)
                $display("    event %0d word %0d: got %h, expected %h", number, word, got, want);
        end
    endtask

    task check_frame;
        integer words, k, b, f, period, first, bad, crc_bad, tracks, lane_words [0:1];
        reg [63:0] header, want, trailer;
        reg signed [63:0] offset;
        reg [31:0] crc;
        reg [15:0] number;
        reg        flagged_reset, is_bad_lane;
        real       offset_cycles;
        begin
            lane_ready[0] = 0;
            lane_ready[1] = 0;
            frames_received = frames_received + 1;
            bad = 0;
            record_frame;

            // lane framing
            if (lane_start[0] > lane_start[1] + 1000 || lane_start[1] > lane_start[0] + 1000) begin
                $display("%t top_tb: K27.7 on the track lanes %0d ps apart", $realtime,
                         $signed(lane_start[0] - lane_start[1]));
                bad = bad + 1;
            end
            if (lane_bytes[0] % 8 != 0 || lane_bytes[1] % 8 != 0 || lane_bytes[0] == 0) begin
                $display("%t top_tb: frame lanes carry %0d and %0d bytes", $realtime, lane_bytes[0], lane_bytes[1]);
                bad = bad + 1;
            end
            lane_words[0] = lane_bytes[0] / 8;
            lane_words[1] = lane_bytes[1] / 8;
            words = lane_words[0] + lane_words[1];
            if (lane_words[0] != lane_words[1] && lane_words[0] != lane_words[1] + 1) begin
                $display("%t top_tb: frame lanes carry %0d and %0d words", $realtime, lane_words[0], lane_words[1]);
                bad = bad + 1;
            end
            for (k = 0; k < words && k < 64; k = k + 1) begin
                frame_word[k] = 0;
                for (b = 0; b < 8; b = b + 1)
                    frame_word[k] = {frame_word[k][55:0], lane_byte[k % 2][8 * (k / 2) + b]};
            end

            // header, trailer and CRC
            header = frame_word[0];
            seen_track_ovf = seen_track_ovf + header[41];
            seen_comb_ovf = seen_comb_ovf + header[40];
            seen_road_ovf = seen_road_ovf + header[39];
            seen_reset = seen_reset + header[38];
            seen_sync_err = seen_sync_err + header[37];
            seen_late = seen_late + header[36];
            if (header[36])
                $display("top_tb: frame of event %h carries the late flag", header[63:48]);
            for (b = 0; b < 12; b = b + 1)
                seen_lane_errors[b] = seen_lane_errors[b] + header[24 + b];
            number = header[63:48];
            tracks = header[47:42];
            trailer = frame_word[words - 1];
            crc = 32'hFFFF_FFFF;
            for (k = 0; k < words - 1; k = k + 1)
                for (b = 7; b >= 0; b = b - 1)
                    crc = tb_crc32(crc, frame_word[k][8 * b +: 8]);
            if (words != tracks + 2 || trailer[63:48] != number || trailer[47:32] != words) begin
                $display("%t top_tb: event %0d frame of %0d words, header says %0d tracks, trailer %h", $realtime,
                         number, words, tracks, trailer);
                bad = bad + 1;
            end
            crc_bad = trailer[31:0] != crc;
            if (crc_bad) begin
                $display("%t top_tb: event %0d CRC %h, computed %h", $realtime, number, trailer[31:0], crc);
                bad = bad + 1;
            end

            // slot
            period = event_period(number);
            note_frame(number, period >= 0 && allow_anything[period]);
            if (period == NO_PERIOD) begin
                $display("%t top_tb: frame of event %0d that no period carried", $realtime, number);
                bad = bad + 1;
            end else begin
                if (period >= 0 && frame_seen[period] != 0) begin
                    $display("%t top_tb: second frame of event %0d", $realtime, number);
                    bad = bad + 1;
                end
                if (period >= 0)
                    frame_seen[period] = 1;
                offset = lane_start[0] - boundary_time(period + 1);
                // A frame at a new LATENCY may sit elsewhere in its character, so its slot is taken afresh.
                take_slot(period, offset);
                if (slot_changed)
                    have_offset = 1'b0;
                offset_cycles = $itor(offset) / CYCLE;
                if (!have_offset) begin
                    first_offset = offset;
                    have_offset = 1'b1;
                    $display("%t top_tb: first frame starts %0.2f link cycles after its boundary, LATENCY %0d",
                             $realtime, offset_cycles, slot_latency);
                end
                if (offset > first_offset + 1000 || first_offset > offset + 1000) begin
                    $display("%t top_tb: event %0d frame %0d ps off the slot of the first frame", $realtime, number,
                             $signed(offset - first_offset));
                    slot_errors = slot_errors + 1;
                    bad = bad + 1;
                end
                if (offset_cycles < slot_latency + latency_offset - tolerance ||
                    offset_cycles > slot_latency + latency_offset + tolerance) begin
                    latency_errors = latency_errors + 1;
                    if (latency_errors <= 5)
                        $display("%t top_tb: event %0d frame starts %0.2f link cycles after its boundary", $realtime,
                                 number, offset_cycles);
                    bad = bad + 1;
                end
                if (last_frame_period != NO_PERIOD && period != last_frame_period + 1 &&
                    !(period > last_frame_period && period > 0 && allow_anything[period - 1]) &&
                    !skipped_between(last_frame_period, period)) begin
                    $display("%t top_tb: frame of period %0d follows period %0d", $realtime, period,
                             last_frame_period);
                    slot_errors = slot_errors + 1;
                    bad = bad + 1;
                end
                last_frame_period = period;
            end

            // late flag, accepted only where the link domain was reset or LATENCY is below the budget
            if (header[36] && !(period >= 0 && allow_anything[period]) && !(period != NO_PERIOD && late_free)) begin
                late_errors = late_errors + 1;
                bad = bad + 1;
            end

            // lead events of a lead_frames case
            if (lead_frames && period < 0 && period >= -LEAD_PERIODS) begin
                check_lead_frame(period, number, words, header, lead_bad);
                bad = bad + lead_bad;
            end

            // contents against the model
            f = expected_of(number);
            if (f < 0 && tail_frames && case_periods > 0 && period >= case_periods) begin
                // a frame without stubs: only the dead lanes, the lanes of a scenario and sync_err as it allows
                frames_extra = frames_extra + 1;
                want = {number, 48'd0};
                want[35:24] = dead_lanes[11:0];
                if (allow_bad_lane[period] != 0)
                    want[35:24] = want[35:24] | (header[35:24] & fault_lanes[11:0]);
                want[37] = allow_sync_error[period] == 2'd1 || allow_sync_error[period] == 2'd2 && header[37];
                if (words != 2 || header != want) begin
                    $display("%t top_tb: event %0d after the case: header %h, expected %h", $realtime, number,
                             header, want);
                    bad = bad + 1;
                end
            end else if (f < 0) begin
                frames_extra = frames_extra + 1;
            end else begin
                if (f != expected_next)
                    $display("%t top_tb: frame of event %0d out of order", $realtime, number);
                expected_next = f + 1;
                first = expected_first[f];
                want = expected_word[first];
                flagged_reset = header[38];
                is_bad_lane = (header[35:24] & fault_lanes[11:0]) != 0;

                if (period >= 0 && allow_anything[period]) begin
                    // the link domain was reset around this event
                    ;
                end else if (flagged_reset && period >= 0 && allow_reset[period] != 0) begin
                    // an empty frame with the reset flag
                    if (words != 2 || header[47:39] != 0 || header[23:0] != 0) begin
                        $display("%t top_tb: event %0d reset frame is not empty: %h", $realtime, number, header);
                        bad = bad + 1;
                    end
                end else if (header[36] && period != NO_PERIOD && late_free) begin
                    // a late frame, sent at a LATENCY below the budget
                    if (words != 2 || header[47:39] != 0 || header[23:0] != 0) begin
                        $display("%t top_tb: event %0d late frame is not empty: %h", $realtime, number, header);
                        bad = bad + 1;
                    end
                end else if (is_bad_lane && period >= 0 && allow_bad_lane[period] != 0) begin
                    // Contents of a retraining lane's events are not predicted, but every other lane
                    // keeps its flag and the sync error follows the scenario.
                    if ((header[35:24] & ~fault_lanes[11:0]) != (want[35:24] & ~fault_lanes[11:0])) begin
                        $display("%t top_tb: event %0d flags lanes %h bad, expected %h outside the lost lanes",
                                 $realtime, number, header[35:24], want[35:24]);
                        bad = bad + 1;
                    end
                    if (allow_sync_error[period] == 2'd1 ? !header[37]
                        : allow_sync_error[period] == 2'd0 && header[37] != want[37]) begin
                        $display("%t top_tb: event %0d sync_err %0d against the scenario", $realtime, number,
                                 header[37]);
                        bad = bad + 1;
                    end
                end else begin
                    if (period >= 0 && allow_reset[period] == 2'd1) begin
                        $display("%t top_tb: event %0d overlapped the core reset but has no reset flag", $realtime,
                                 number);
                        bad = bad + 1;
                    end
                    if (period >= 0 && allow_bad_lane[period] == 2'd1) begin
                        $display("%t top_tb: event %0d lost lanes %h but none is marked bad", $realtime, number,
                                 fault_lanes);
                        bad = bad + 1;
                    end
                    if (words != expected_count[f]) begin
                        $display("%t top_tb: event %0d frame has %0d words, expected %0d", $realtime, number, words,
                                 expected_count[f]);
                        bad = bad + 1;
                    end
                    for (k = 0; k < words - 1 && k < expected_count[f] - 1; k = k + 1) begin
                        want = expected_word[first + k];
                        if (k == 0 && period >= 0 && allow_sync_error[period] != 0)
                            want[37] = allow_sync_error[period] == 2'd1 ? 1'b1 : header[37];
                        if (k == 0 && period >= 0)
                            want[35:24] = want[35:24] ^ ((want[35:24] ^ header[35:24]) & lane_either[period]);
                        words_compared = words_compared + 1;
                        if (frame_word[k] != want) begin
                            report_mismatch(number, k, frame_word[k], want);
                            bad = bad + 1;
                        end
                    end
                end
                if (period >= 0 && allow_reset[period] == 2'd0 && !allow_anything[period] && flagged_reset) begin
                    $display("%t top_tb: event %0d carries an unexpected reset flag", $realtime, number);
                    bad = bad + 1;
                end
            end

            if (bad == 0)
                frames_good = frames_good + 1;
            else
                frames_bad = frames_bad + 1;
        end
    endtask

    // take a frame once both lanes have ended theirs
    always @(lane_ready[0] or lane_ready[1])
        if (lane_ready[0] && lane_ready[1])
            check_frame;

    // ------------------------------------------------------------------
    // faults and resets

    integer    waited;
    reg [63:0] core_reset_start, core_reset_end;
    integer    first_access_status = -1;
    reg [31:0] first_access_data;

    // mark the periods whose input or processing overlap the core reset
    task mark_reset_periods;
        integer p;
        reg [63:0] sure_end, slot;
        begin
            for (p = 0; p < MAX_FRAMES; p = p + 1) begin
                sure_end = boundary_time(p + 1) + 3000000;
                slot = boundary_time(p + 1) + config_latency * CYCLE;
                if (core_reset_end > boundary_time(p) + 200000 && core_reset_start < sure_end)
                    allow_reset[p] = 2'd1;
                else if (core_reset_end + 200000 < boundary_time(p) || core_reset_start > slot)
                    allow_reset[p] = 2'd0;
                else
                    allow_reset[p] = 2'd2;
                if (allow_reset[p] != 0)
                    $display("top_tb: event of period %0d %0s carry the reset flag", p,
                             allow_reset[p] == 1 ? "must" : "may");
            end
        end
    endtask

    initial begin
        wait (idle_characters > 0);
        if (core_reset_period >= 0) begin
            // post the write one access lead early, so it reaches the bus at the offset
            wait_until(boundary_time(core_reset_period) + core_reset_offset * 1000 - access_lead);
            $display("%t top_tb: core reset through CONTROL bit %0d", $realtime, core_reset_bit);
            reset_limit = 2000 + access_lead / 1000;
            core_reset_start = 0;
            core_reset_end = 0;
            // The reset can end before the answer to the write comes back, so it is watched alongside.
            fork
                write_register(ADDRESS_CONTROL, 32'd1 << core_reset_bit);
                begin
                    waited = 0;
                    while (`TB_CORE_RESET !== 1'b1 && waited < reset_limit) begin
                        #1000;
                        waited = waited + 1;
                    end
                    core_reset_start = $time;
                    if (`TB_CORE_RESET === 1'b1) begin
                        @(negedge `TB_CORE_RESET);
                        core_reset_end = $time;
                    end
                end
            join_any
            wait (core_reset_end != 0 || waited >= reset_limit);
            if (core_reset_end == 0) begin
                $display("%t top_tb: CONTROL bit %0d did not reset the core", $realtime, core_reset_bit);
                failed = failed + 1;
            end
            // In the first host cycle after the reset ends, write the last bank pattern with the value
            // it already has through the core's memory port, then read a register back. These three
            // accesses are forced on the register bus, because a request through the host port
            // cannot land in that cycle.
            forced_access(1'b1, 24'h100000 + 8 * 14335, last_pattern[31:0], read_data, bus_status);
            first_access_status = bus_status;
            $display("%t top_tb: bank window write in the first cycle after the core reset: status %0d",
                     $realtime, bus_status);
            forced_access(1'b1, 24'h100000 + 8 * 14335 + 4, {10'd0, last_pattern[53:32]}, read_data, bus_status);
            if (bus_status > first_access_status)
                first_access_status = bus_status;
            forced_access(1'b0, ADDRESS_CHI2_CUT_6, 32'd0, first_access_data, bus_status);
            if (bus_status != 0)
                first_access_status = 2;
            $display("%t top_tb: core reset from %0d to %0d ns, accesses after it end with status %0d",
                     $realtime, core_reset_start / 1000, core_reset_end / 1000, first_access_status);
            mark_reset_periods;
        end
    end

    // A link_right reset loses the period counter and the framer, so frames around it are free and
    // every later frame must be back in the same slot once the counter has phased again.
    integer link_reset_status = -1;
    reg [63:0] link_reset_end;
    integer s;
    initial begin
        wait (idle_characters > 0);
        if (link_reset_period >= 0) begin
            for (s = link_reset_period - 1; s <= link_reset_period + retrain_periods; s = s + 1)
                if (s >= 0)
                    allow_anything[s] = 1'b1;
            wait_until(boundary_time(link_reset_period) + link_reset_offset * 1000 - access_lead);
            $display("%t top_tb: link reset through CONTROL bit %0d", $realtime, link_reset_bit);
            reset_limit = 2000 + access_lead / 1000;
            // free the track lanes from the offset, where the write reaches the bus, not from the post
            fork
                begin
                    wait_until(boundary_time(link_reset_period) + link_reset_offset * 1000);
                    output_free = 1'b1;
                    #(boundary_time(link_reset_period + retrain_periods) + config_latency * CYCLE - 200000 - $time);
                    output_free = 1'b0;
                    $display("%t top_tb: track lanes checked again", $realtime);
                end
            join_none
            link_reset_end = 0;
            fork
                write_register(ADDRESS_CONTROL, 32'd1 << link_reset_bit);
                begin
                    s = 0;
                    while (`TB_LINK_RESET !== 1'b1 && s < reset_limit) begin
                        #1000;
                        s = s + 1;
                    end
                    if (`TB_LINK_RESET === 1'b1) begin
                        @(negedge `TB_LINK_RESET);
                        link_reset_end = $time;
                    end
                end
            join_any
            wait (link_reset_end != 0 || s >= reset_limit);
            if (link_reset_end == 0) begin
                $display("%t top_tb: CONTROL bit %0d did not reset the link domain", $realtime, link_reset_bit);
                failed = failed + 1;
            end else begin
                // forced, as after the core reset
                forced_access(1'b0, ADDRESS_LATENCY, 32'd0, first_access_data, bus_status);
                link_reset_status = bus_status;
                $display("%t top_tb: link reset ended, first access after it: status %0d, LATENCY %0d",
                         $realtime, bus_status, first_access_data);
            end
        end
    end

    // Leave the track lanes unchecked until two periods after the first lead boundary. The
    // counter phases at that boundary, and the character grid of the track lanes then moves
    // once to the period phase, which breaks one idle character.
    initial begin
        wait (idle_characters > 0);
        output_free = 1'b1;
        #(boundary_time(2 - LEAD_PERIODS) - $time);
        output_free = 1'b0;
        $display("%t top_tb: track lanes checked from here on", $realtime);
    end

    // The host domain has no reset command, so its reset net is forced for 20 host cycles. The
    // datapath must not see it, so no period is freed and the core and link resets must stay
    // released from then on. The counters restart at zero, so they are compared with the frames
    // received after the reset.
    integer host_reset_status = -1, host_reset_events = -1, host_reset_spread = 0;
    reg     host_reset_watch = 1'b0;
    reg [31:0] host_reset_id, host_reset_latency, host_status_before, host_status_after;
    reg [31:0] host_aligned_before, host_aligned_after;
    integer    host_window_status = -1;
    integer base_frames = 0, base_road_ovf = 0, base_comb_ovf = 0, base_track_ovf = 0, base_late = 0;
    integer base_reset = 0, base_sync_err = 0, base_lane_errors [0:11], b;
    initial
        for (b = 0; b < 12; b = b + 1)
            base_lane_errors[b] = 0;

    always @(posedge `TB_CORE_RESET or posedge `TB_LINK_RESET or negedge status[1])
        if (host_reset_watch) begin
            host_reset_spread = host_reset_spread + 1;
            $display("%t top_tb: a core or link reset, or a drop of status[1], follows the host reset", $realtime);
        end

    initial begin
        wait (idle_characters > 0);
        if (host_reset_period >= 0) begin
            // read STATUS and LANE_ALIGNED early enough for two accesses to end before the reset
            wait_until(boundary_time(host_reset_period) + host_reset_offset * 2000 / 3 - 2 * access_time);
            bus_access(1'b0, ADDRESS_STATUS, 32'd0, host_status_before, bus_status);
            bus_access(1'b0, ADDRESS_LANE_ALIGNED, 32'd0, host_aligned_before, bus_status);
            if ($time > boundary_time(host_reset_period) + host_reset_offset * 1000)
                $display("%t top_tb: warning, the host reset starts late", $realtime);
            wait_until(boundary_time(host_reset_period) + host_reset_offset * 1000);
            $display("%t top_tb: host domain reset, STATUS before it %h", $realtime, host_status_before);
            host_reset_watch = 1'b1;
            @(posedge `TB_HOST_CLOCK);
            force `TB_HOST_RESET_NET = 1'b1;
            repeat (20) @(posedge `TB_HOST_CLOCK);
            release `TB_HOST_RESET_NET;
            wait (`TB_HOST_RESET_NET === 1'b0);
            base_frames = frames_received;
            base_road_ovf = seen_road_ovf;
            base_comb_ovf = seen_comb_ovf;
            base_track_ovf = seen_track_ovf;
            base_late = seen_late;
            base_reset = seen_reset;
            base_sync_err = seen_sync_err;
            for (b = 0; b < 12; b = b + 1)
                base_lane_errors[b] = seen_lane_errors[b];
            forced_access(1'b0, ADDRESS_ID, 32'd0, host_reset_id, bus_status);
            host_reset_status = bus_status;
            forced_access(1'b0, ADDRESS_STATUS, 32'd0, host_status_after, bus_status);
            if (bus_status != 0)
                host_reset_status = bus_status;
            forced_access(1'b0, ADDRESS_LANE_ALIGNED, 32'd0, host_aligned_after, bus_status);
            if (bus_status != 0)
                host_reset_status = bus_status;
            // rewrite the last bank pattern with its own value through the restarted crossing
            forced_access(1'b1, 24'h100000 + 8 * 14335, last_pattern[31:0], read_data, bus_status);
            if (bus_status != 0)
                host_reset_status = bus_status;
            forced_access(1'b1, 24'h100000 + 8 * 14335 + 4, {10'd0, last_pattern[53:32]}, read_data, bus_status);
            host_window_status = bus_status;
            forced_access(1'b0, ADDRESS_LATENCY, 32'd0, host_reset_latency, bus_status);
            if (bus_status != 0)
                host_reset_status = bus_status;
            forced_access(1'b0, ADDRESS_EVENTS, 32'd0, read_data, bus_status);
            host_reset_events = read_data;
            $display("%t top_tb: after the host reset ID %h, STATUS %h, LANE_ALIGNED %h, window write status %0d",
                     $realtime, host_reset_id, host_status_after, host_aligned_after, host_window_status);
            $display("%t top_tb: then LATENCY %0d, EVENTS %0d, status %0d", $realtime, host_reset_latency,
                     host_reset_events, host_reset_status);
        end
    end

    // The reference stops for +ref_drop_us on its own grid. Every PLL fed from it loses lock, so the
    // core and both link domains must be held in reset and STATUS must show it. After it returns the
    // edge clocks restart, the lanes retrain, and every later frame must keep the first frame's slot.
    integer ref_drop_held = -1, ref_drop_status = -1, d;
    reg [63:0] ref_drop_end;
    reg [31:0] ref_drop_value;
    initial begin
        wait (idle_characters > 0);
        if (ref_drop_period >= 0) begin
            for (d = ref_drop_period - 1; d <= ref_drop_period + retrain_periods; d = d + 1)
                if (d >= 0)
                    allow_anything[d] = 1'b1;
            #(boundary_time(ref_drop_period) + ref_drop_offset * 1000 - $time);
            @(negedge ref_grid);
            ref_run = 1'b0;
            ref_drop_end = $time + ref_drop_us * 64'd1000000;
            $display("%t top_tb: reference stopped for %0d us", $realtime, ref_drop_us);
            output_free = 1'b1;
            fork
                begin
                    #(boundary_time(ref_drop_period + retrain_periods) + config_latency * CYCLE - 200000 - $time);
                    output_free = 1'b0;
                    $display("%t top_tb: track lanes checked again", $realtime);
                end
            join_none
            wait_until(ref_drop_end - ref_drop_us * 64'd500000 - access_lead);
            read_register(ADDRESS_STATUS, ref_drop_value);
            ref_drop_status = ref_drop_value[3:1];
            ref_drop_held = (`TB_CORE_RESET === 1'b1) + (`TB_LINK_RESET === 1'b1);
            $display("%t top_tb: during the dropout STATUS %h, %0d of the core and link resets held", $realtime,
                     ref_drop_value, ref_drop_held);
            if (ref_drop_end > $time)
                #(ref_drop_end - $time);
            @(negedge ref_grid);
            ref_run = 1'b1;
            $display("%t top_tb: reference back", $realtime);
            wait (`TB_LINK_RESET === 1'b0 && `TB_CORE_RESET === 1'b0);
            $display("%t top_tb: core and link domains out of reset %0d ns after the reference returned",
                     $realtime, ($time - ref_drop_end) / 1000);
        end
    end

`ifdef TB_LINK_CLOCKS
    // Phase of each link clock against the reference, taken at the first rising edge after its
    // domain leaves reset. Every restart of an edge clock must bring it back to its power-up phase.
    real    ref_rise = 0.0, link_phase_first [0:1], link_phase_now;
    integer link_starts [0:1], link_phase_errors = 0;
    initial begin
        link_starts[0] = 0;
        link_starts[1] = 0;
    end
    always @(posedge ref_grid)
        ref_rise = $realtime;

    task take_link_phase;
        input integer side;
        real shift;
        begin
            link_phase_now = $realtime - ref_rise;
            if (link_starts[side] == 0)
                link_phase_first[side] = link_phase_now;
            shift = link_phase_now - link_phase_first[side];
            if (shift > CYCLE / 2)
                shift = shift - CYCLE;
            if (shift < -CYCLE / 2)
                shift = shift + CYCLE;
            $display("%t top_tb: link_%0s clock start %0d, rising edge %0.0f ps after the reference, %0.0f ps from its first start",
                     $realtime, side ? "right" : "left", link_starts[side] + 1, link_phase_now, shift);
            if (shift > 500.0 || shift < -500.0)
                link_phase_errors = link_phase_errors + 1;
            link_starts[side] = link_starts[side] + 1;
        end
    endtask

    always @(negedge `TB_LINK_LEFT_RESET) begin
        @(posedge `TB_LINK_LEFT_CLOCK);
        take_link_phase(0);
    end

    always @(negedge `TB_LINK_RESET) begin
        @(posedge `TB_LINK_CLOCK);
        take_link_phase(1);
    end
`endif

    // DR-4: drop the sync lane, then bring it back one character late
    integer q;
    initial begin
        wait (idle_characters > 0);
        if (sync_drop_period >= 0) begin
            for (q = sync_drop_period; q < MAX_FRAMES; q = q + 1)
                allow_sync_error[q] = 2'd1;
            if (sync_drop_period > 0)
                allow_sync_error[sync_drop_period - 1] = 2'd2;
            wait (lane_count[12] == idle_characters + PERIOD_CHARACTERS * sync_drop_period);
            $display("%t top_tb: sync lane dropped for %0d periods", $realtime, sync_drop_count);
            lane_mute[12] = 1'b1;
            wait (lane_count[12] == idle_characters + PERIOD_CHARACTERS * (sync_drop_period + sync_drop_count));
            lane_delay[12] = 1;
            lane_mute[12] = 1'b0;
            $display("%t top_tb: sync lane back, one character late", $realtime);
        end
    end

    // Dead lanes send nothing from power-up, as with an open pair, and never find an eye.
    initial begin
        #1;
        lane_mute = lane_mute | dead_lanes;
    end

    // The lanes in fault_lanes lose their signal at once. The data lanes come back one bit late and
    // the sync lane in its own phase, and each must retrain.
    integer    r, fault_first;
    reg [63:0] fault_start = 0;
    initial begin
        wait (idle_characters > 0);
        if (fault_lanes != 0) begin
            for (r = fault_period; r <= fault_period + retrain_periods && r < MAX_FRAMES; r = r + 1) begin
                if (fault_lanes[11:0] != 0)
                    allow_bad_lane[r] = 2'd2;
                if (fault_lanes[12])
                    allow_sync_error[r] = 2'd2;
            end
            for (r = fault_period; r <= fault_period + fault_characters / PERIOD_CHARACTERS; r = r + 1)
                if (fault_lanes[11:0] != 0)
                    allow_bad_lane[r] = 2'd1;
            // the boundary after the loss is missing
            if (fault_lanes[12])
                allow_sync_error[fault_period + 1] = 2'd1;
            for (fault_first = 0; !fault_lanes[fault_first]; fault_first = fault_first + 1)
                ;
            wait (lane_count[fault_first] == idle_characters + PERIOD_CHARACTERS * fault_period + 100);
            $display("%t top_tb: lanes %h lose their signal for %0d characters", $realtime, fault_lanes,
                     fault_characters);
            fault_start = $time;
            lane_mute = lane_mute | fault_lanes;
            wait (lane_count[fault_first] == idle_characters + PERIOD_CHARACTERS * fault_period + 100 +
                                             fault_characters);
            lane_slip = lane_slip | fault_lanes[11:0];
            lane_mute = lane_mute & ~fault_lanes;
        end
    end

    // Poll LANE_ALIGNED after the loss until every lost lane is aligned again, and note when
    // each one came back.
    integer    retrain_polls = 0, retrain_late = 0;
    reg [12:0] retrain_seen = 13'd0;
    reg [63:0] retrain_time [0:12];
    reg [31:0] retrain_value;
    reg [1:0]  retrain_status;
    initial begin
        wait (idle_characters > 0);
        if (fault_lanes != 0 && retrain_bound_us > 0) begin
            wait (fault_start != 0);
            wait_until(fault_start + fault_characters * CHARACTER);
            while ((retrain_seen & fault_lanes) != fault_lanes &&
                   $time < fault_start + (retrain_bound_us + 200) * 64'd1000000) begin
                #5000000;
                bus_access(1'b0, ADDRESS_LANE_ALIGNED, 32'd0, retrain_value, retrain_status);
                retrain_polls = retrain_polls + 1;
                for (r = 0; r <= 12; r = r + 1)
                    if (fault_lanes[r] && !retrain_seen[r] && retrain_value[r] && retrain_status == 0) begin
                        retrain_seen[r] = 1'b1;
                        retrain_time[r] = $time - fault_start;
                        $display("%t top_tb: lane %0d aligned again %0d us after the loss", $realtime, r,
                                 retrain_time[r] / 1000000);
                        if (retrain_time[r] > retrain_bound_us * 64'd1000000)
                            retrain_late = retrain_late + 1;
                    end
            end
            if ((retrain_seen & fault_lanes) != fault_lanes)
                $display("%t top_tb: lanes %h not aligned again %0d us after the loss", $realtime,
                         fault_lanes & ~retrain_seen, ($time - fault_start) / 1000000);
        end
    end

    // the later of the two link domains' first release from reset, for the start-up bound
    reg [63:0] link_start = 0;
    initial begin
        wait (`TB_LINK_RESET === 1'b1);
        wait (`TB_LINK_RESET === 1'b0);
`ifdef TB_LINK_CLOCKS
        wait (`TB_LINK_LEFT_RESET === 1'b0);
`endif
        link_start = $time;
    end

    // ------------------------------------------------------------------
    // main sequence

    integer    p, missing, counter_errors, retrain_errors, polls;
    integer    before_frames, before_road_ovf, before_comb_ovf, before_track_ovf, before_late, before_reset;
    integer    before_sync_err, before_lane_errors [0:11];

    // counter at address from the last block read at first
    task compare_counter;
        input [23:0]     address;
        input [8*24-1:0] name;
        input integer    seen;
        input integer    slack;
        input [23:0]     first;
        reg   [31:0]     count;
        begin
            count = block_word[(address - first) / 4];
            if (bus_status != 0 || count < seen || count > seen + slack) begin
                $display("top_tb: counter mismatch, %0s at %h is %0d, frames seen %0d", name, address, count, seen);
                counter_errors = counter_errors + 1;
            end else if (count != 0 || name == "LATE_FRAMES") begin
                $display("top_tb: counter %0s at %h is %0d", name, address, count);
            end
        end
    endtask
    reg [31:0] value;

    initial begin
        $display("top_tb: track finder top level");
        idle_characters = 0;
        case_periods = -1;
        periods_loaded = 0;
        #1;
        if (case_dir == "")
            fatal_input("no +case= given");
        $display("top_tb: case %0s", case_dir);
        read_config;
        read_expected;
        read_last_pattern;
        lanes_file = $fopen({case_dir, "/lanes.txt"}, "r");
        if (lanes_file == 0)
            fatal_input("cannot open lanes.txt");
        load_period;
        load_period;
        load_period;
        if (idle_periods > 0)
            idle_characters = idle_periods * PERIOD_CHARACTERS;

        // configuration that differs from the defaults
        wait (`TB_HOST_RESET === 1'b0);
        #1000000;
        read_register(ADDRESS_ID, value);
        check(value == 32'h4C31_5446 && bus_status == 0, "ID reads 4c315446");
`ifdef TB_LINK_CLOCKS
        // read VERSION in the design builds only, because the stand-in has none
        read_register(ADDRESS_VERSION, value);
        $display("top_tb: VERSION %h", value);
        check(value == 32'h8000_0102 && bus_status == 0, "VERSION reads 80000102");
`endif
        if (id_only)
            finish;
        if (config_latency != 813) write_register(ADDRESS_LATENCY, config_latency);
        if (config_chi2_cut_6 != 2048) write_register(ADDRESS_CHI2_CUT_6, config_chi2_cut_6);
        if (config_chi2_cut_5 != 1536) write_register(ADDRESS_CHI2_CUT_5, config_chi2_cut_5);
        if (config_dup_share != 3) write_register(ADDRESS_DUP_SHARE, config_dup_share);
        if (config_skew_window != 16) write_register(ADDRESS_SKEW_WINDOW, config_skew_window);
        read_register(ADDRESS_LATENCY, value);
        missing = value != config_latency;
        read_register(ADDRESS_CHI2_CUT_6, value);
        missing = missing + (value != config_chi2_cut_6);
        read_register(ADDRESS_CHI2_CUT_5, value);
        missing = missing + (value != config_chi2_cut_5);
        read_register(ADDRESS_DUP_SHARE, value);
        missing = missing + (value != config_dup_share);
        read_register(ADDRESS_SKEW_WINDOW, value);
        missing = missing + (value != config_skew_window);
        check(missing == 0, "configuration registers read back as set");
`ifndef TB_FORCED_BUS
        $display("%t top_tb: host port access %0d ns from request to answer, %0d ns to the register bus",
                 $realtime, access_time / 1000, access_lead / 1000);
`endif

        // Without +idle, start the case two periods after every lane is aligned.
        if (idle_periods == 0) begin
            value = 0;
            polls = 0;
            while ((value[12:0] | dead_lanes) != 13'h1FFF && polls < align_timeout_us / 5) begin
                #5000000;
                read_register(ADDRESS_LANE_ALIGNED, value);
                polls = polls + 1;
            end
            if ((value[12:0] | dead_lanes) != 13'h1FFF) begin
                $display("top_tb: lanes not aligned after %0d us of idle, LANE_ALIGNED %h", align_timeout_us, value);
                failed = failed + 1;
                finish;
            end
            if (dead_lanes != 0)
                $display("%t top_tb: every lane but the dead lanes %h aligned", $realtime, dead_lanes);
            if (align_bound_us > 0)
                check($time - link_start <= align_bound_us * 64'd1000000,
                      "every live lane aligned within the start-up bound of the links");
            $display("%t top_tb: lanes aligned %0d us after the link domains left reset", $realtime,
                     ($time - link_start) / 1000000);
            idle_characters = (lane_count[12] / PERIOD_CHARACTERS + LEAD_PERIODS + 2) * PERIOD_CHARACTERS;
            $display("%t top_tb: every lane aligned, the case starts after %0d idle periods", $realtime,
                     idle_characters / PERIOD_CHARACTERS);
        end else if ($time > boundary_time(0) - 10000000) begin
            $display("top_tb: warning, configuration ended less than 10 us before the first period");
        end

        // progress per period
        p = 0;
        while (case_periods < 0 || p < case_periods + tail_periods) begin
            if (boundary_time(p) > $time)
                #(boundary_time(p) - $time);
            if (p >= 1)
                $display("%t top_tb: period %0d, %0d frames received, %0d good, %0d bad", $realtime, p,
                         frames_received, frames_good, frames_bad);
            p = p + 1;
        end
        #(config_latency * CYCLE + 5000000);

        // final state
        $display("top_tb: %0d frames received, %0d good, %0d bad, %0d outside the case, %0d words compared",
                 frames_received, frames_good, frames_bad, frames_extra, words_compared);
        missing = 0;
        for (n = 0; n < expected_frames; n = n + 1)
            if (event_period(expected_event[n]) < 0 ||
                !frame_seen[event_period(expected_event[n])] && !allow_anything[event_period(expected_event[n])])
                if (!skip_accepted(event_period(expected_event[n]))) begin
                    missing = missing + 1;
                    if (missing <= 5)
                        $display("top_tb: no frame for event %0d", expected_event[n]);
                end
        check(missing == 0, "a frame for every expected event");
        check(frames_bad == 0 && frames_received > 0, "every frame matches the model, CRC and slot");
        check(slot_errors == 0 && frames_received > 0, "every frame keeps its slot, one per period");
        check(latency_errors == 0 && frames_received > 0, "frames start LATENCY link cycles after their boundary");
        check(late_errors == 0 && frames_received > 0, "no frame carries the late flag");
        scenario_checks;
        first_event_checks;
        whole_frame_checks;
        check(stray_characters == 0 && lane_overruns == 0, "only K28.5 between frames");
        check(code_errors == 0 && rx_aligned[0] && rx_aligned[1], "track lanes aligned, no code or disparity error");
        if (invalid_sent > 0)
            check(probe_sent > 0 && probe_code_errors == probe_sent && probe_disparity_errors == 0
                  && probe_realignments == 0, "every invalid symbol reaches the pins as a code error");
        if (host_reset_period >= 0)
            check(host_reset_status == 0 && host_reset_id == 32'h4C31_5446 && host_reset_latency == config_latency
                  && host_reset_events == 0, "after the host reset ID and LATENCY read back and EVENTS is cleared");
        if (host_reset_period >= 0) begin
            check(host_reset_spread == 0, "the host reset leaves the core and link domains running");
            check(host_status_after[4:0] == host_status_before[4:0] && host_status_after[3:0] == 4'hF
                  && host_aligned_after[12:0] == host_aligned_before[12:0]
                  && (host_window_status == 0 || host_window_status == 1),
                  "STATUS, LANE_ALIGNED kept, window write ends, after host reset");
        end
        if (ref_drop_period >= 0)
            check(ref_drop_held == 2 && ref_drop_status == 0,
                  "core and link held and STATUS shows the reference dropout");
`ifdef TB_LINK_CLOCKS
        check(link_phase_errors == 0 && link_starts[0] > 0 && link_starts[1] > 0,
              "every link clock start comes back to the power-up phase");
`endif
        if (link_reset_period >= 0)
            check(link_reset_status == 0 || link_reset_status == 1,
                  "access in the first cycle after the link reset completes cleanly");
        if (core_reset_period >= 0)
            check((first_access_status == 0 || first_access_status == 1) && first_access_data == config_chi2_cut_6,
                  "accesses in the first cycles after the core reset complete with status 0 or 1");

        // Read the frame counters just after a frame has been taken, when every frame sent has
        // also been received. A link reset hides frames from the testbench, so they are only
        // printed then.
        counter_errors = 0;
        missing = frames_received;
        waited = 0;
        while (frames_received == missing && waited < 6000) begin
            #1000;
            waited = waited + 1;
        end
        // Take the counts seen before each block read as the floor and those seen after it as
        // the ceiling, because a frame can arrive while the read is under way.
        before_frames = frames_received;
        before_road_ovf = seen_road_ovf;
        before_comb_ovf = seen_comb_ovf;
        before_track_ovf = seen_track_ovf;
        before_late = seen_late;
        before_reset = seen_reset;
        before_sync_err = seen_sync_err;
        read_block(ADDRESS_EVENTS, 7);
        compare_counter(ADDRESS_EVENTS, "EVENTS", before_frames - base_frames,
                        frames_received - before_frames, ADDRESS_EVENTS);
        compare_counter(24'h000048, "ROAD_OVERFLOWS", before_road_ovf - base_road_ovf,
                        seen_road_ovf - before_road_ovf, ADDRESS_EVENTS);
        compare_counter(24'h00004C, "COMBINATION_OVERFLOWS", before_comb_ovf - base_comb_ovf,
                        seen_comb_ovf - before_comb_ovf, ADDRESS_EVENTS);
        compare_counter(24'h000050, "TRACK_OVERFLOWS", before_track_ovf - base_track_ovf,
                        seen_track_ovf - before_track_ovf, ADDRESS_EVENTS);
        compare_counter(24'h000054, "LATE_FRAMES", before_late - base_late, seen_late - before_late, ADDRESS_EVENTS);
        compare_counter(24'h000058, "RESET_FRAMES", before_reset - base_reset, seen_reset - before_reset,
                        ADDRESS_EVENTS);
        compare_counter(24'h00005C, "SYNC_ERRORS", before_sync_err - base_sync_err,
                        seen_sync_err - before_sync_err, ADDRESS_EVENTS);
        for (n = 0; n < 12; n = n + 1)
            before_lane_errors[n] = seen_lane_errors[n];
        read_block(ADDRESS_LANE_ERRORS, 12);
        for (n = 0; n < 12; n = n + 1)
            compare_counter(ADDRESS_LANE_ERRORS + 4 * n, "LANE_ERRORS", before_lane_errors[n] - base_lane_errors[n],
                            seen_lane_errors[n] - before_lane_errors[n], ADDRESS_LANE_ERRORS);
        if (link_reset_period < 0 && ref_drop_period < 0)
            check(counter_errors == 0 && frames_received > 0, "frame counters agree with the frames received");

        read_register(ADDRESS_STATUS, value);
        $display("top_tb: STATUS %h", value);
        check(value[3:0] == 4'hF, "STATUS shows phased, core and link PLLs locked, reference present");
        read_register(ADDRESS_LANE_ALIGNED, value);
        $display("top_tb: LANE_ALIGNED %h", value);
        check(value[12:0] == (13'h1FFF & ~dead_lanes), "LANE_ALIGNED shows every live lane aligned, no dead one");
        if (fault_lanes != 0 && retrain_bound_us > 0)
            check((retrain_seen & fault_lanes) == fault_lanes && retrain_late == 0,
                  "every lost lane aligned again within the retrain bound");

        // alignment losses only where a scenario takes a lane away
        retrain_errors = 0;
        read_block(24'h0000C0, 13);
        for (n = 0; n <= 12; n = n + 1) begin
            value = block_word[n];
            if (bus_status != 0)
                retrain_errors = retrain_errors + 1;
            if (value != 0)
                $display("top_tb: LANE_RETRAINS[%0d] is %0d", n, value);
            if (dead_lanes[n])
                ;
            else if ((fault_lanes[n] || n == 12 && sync_drop_period >= 0 && host_reset_period <= sync_drop_period)
                ? value == 0
                : value != 0 && link_reset_period < 0 && ref_drop_period < 0)
                retrain_errors = retrain_errors + 1;
        end
        check(retrain_errors == 0, "LANE_RETRAINS counts losses only on the lanes taken away");
        read_block(24'h000100, 13);
        for (n = 0; n <= 12; n = n + 1) begin
            value = block_word[n];
            $display("top_tb: LANE_TAPS[%0d] tap %0d, aligned %0d", n, value[6:0], value[8]);
        end
        check(bus_errors == 0, "every register access ended with status ok");
`ifndef TB_FORCED_BUS
        $display("top_tb: RGMII model errors %0d, host link errors %0d", phy.errors, link.errors);
        check(phy.errors == 0 && link.errors == 0, "no RGMII timing or framing error at the PHY and the host link");
`endif
        finish;
    end

    // watchdog, armed from time zero
    reg [63:0] deadline;
    initial begin
        forever begin
            #10000000;
            if (timeout_us > 0)
                deadline = timeout_us * 64'd1000000;
            else if (idle_characters > 0 && case_periods >= 0)
                deadline = boundary_time(case_periods + tail_periods + 4) + 200000000;
            else
                deadline = (align_timeout_us + 1000) * 64'd1000000 + boundary_time(periods_loaded + 4);
            if ($time > deadline) begin
                $display("top_tb: timeout at %0d us", $time / 1000000);
                failed = failed + 1;
                finish;
            end
        end
    end
endmodule
