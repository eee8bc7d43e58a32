// Link unit testbench
`timescale 1ps/1fs
`default_nettype none

module link_tb;
    localparam real BIT_PS = 2000.0;
    localparam real PERIOD_PS = 5000000.0;
    localparam      EVENT_BASE = 65520;
    localparam      LATENCY = 813;
    localparam      WINDOW = 16;
    localparam      LANES = 13;
    localparam      SYNC = 12;

    // CI runs a short eye scan; LINK_FULL_SCAN uses the receivers' own
    // dwell and step and stops after alignment and a few events.
`ifdef LINK_FULL_SCAN
    localparam DWELL = 1024;
    localparam TAP_STEP = 2;
    localparam PHASE_BY = 120;
`else
    localparam DWELL = 128;
    localparam TAP_STEP = 8;
    localparam PHASE_BY = 8;
`endif

    integer passed = 0, failed = 0, errors = 0;

    task check;
        input condition;
        input [8*64-1:0] name;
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

    task error;
        input [8*96-1:0] text;
        begin
            errors = errors + 1;
            if (errors <= 40) $display("  error at %0t ns: %0s", $time / 1000, text);
        end
    endtask

    // model's 8b/10b table
    reg  [10:0] encode_table [0:1023];
    reg  [9:0]  decode_table [0:1023];
    integer table_file, table_count, table_entries;
    reg  [3:0]  table_rd, table_after;
    reg  [11:0] table_character, table_symbol;
    reg  [8*256-1:0] table_path;
    initial begin
        for (table_count = 0; table_count < 1024; table_count = table_count + 1)
            decode_table[table_count] = 10'd0;
        table_entries = 0;
        if (!$value$plusargs("table=%s", table_path)) begin
            $display("link_tb: no +table= given");
            $display("0 passed, 1 failed");
            $finish_and_return(1);
        end
        table_file = $fopen(table_path, "r");
        if (table_file == 0) begin
            $display("link_tb: cannot open the code table");
            $display("0 passed, 1 failed");
            $finish_and_return(1);
        end
        while (!$feof(table_file)) begin
            table_count = $fscanf(table_file, "%h %h %h %h\n", table_rd, table_character,
                                  table_symbol, table_after);
            if (table_count == 4) begin
                encode_table[{table_rd[0], table_character[8:0]}] = {table_after[0], table_symbol[9:0]};
                decode_table[table_symbol[9:0]] = {1'b1, table_character[8:0]};
                table_entries = table_entries + 1;
            end
        end
        $fclose(table_file);
        if (table_entries != 536) begin
            $display("link_tb: code table has %0d entries", table_entries);
            $display("0 passed, 1 failed");
            $finish_and_return(1);
        end
    end

    // stimulus content
    function [31:0] hash;
        input [31:0] value;
        reg [31:0] x;
        begin
            x = value * 32'h9E3779B1;
            x = x ^ (x >> 15);
            x = x * 32'h85EBCA77;
            hash = x ^ (x >> 13);
        end
    endfunction

    reg [15:0] big_event;
    function integer stub_count;
        input integer lane;
        input [15:0] event_number;
        begin
            if (event_number == big_event && (lane == 8 || lane == 9))
                stub_count = 60;
            else
                stub_count = hash(lane * 65536 + event_number) % 11;
        end
    endfunction

    function [31:0] stub_word;
        input integer lane;
        input [15:0] event_number;
        input integer k;
        stub_word = hash(lane * 1000003 + event_number * 61 + k + 7) & 32'hFFFFFFC0;
    endfunction

    function [15:0] crc16;
        input [15:0] crc;
        input [7:0]  data;
        integer i;
        reg [15:0] value;
        begin
            value = crc;
            for (i = 7; i >= 0; i = i - 1)
                value = {value[14:0], 1'b0} ^ ((value[15] ^ data[i]) ? 16'h1021 : 16'h0000);
            crc16 = value;
        end
    endfunction

    function [31:0] crc32;
        input [31:0] crc;
        input [7:0]  data;
        integer i;
        reg [31:0] value;
        begin
            value = crc;
            for (i = 7; i >= 0; i = i - 1)
                value = {value[30:0], 1'b0} ^ ((value[31] ^ data[i]) ? 32'h04C11DB7 : 32'h0);
            crc32 = value;
        end
    endfunction

    // Faults per lane and event number: 1 bad CRC, 2 wrong event number,
    // 3 frame eight characters late, 4 no trailer, 5 wrong stub count,
    // 6 a 61st stub, 7 header sent again in stub 1. On the sync lane, 2 gives
    // the boundary a wrong event number.
    reg [2:0] fault [0:LANES * 256 - 1];
    integer f;
    initial for (f = 0; f < LANES * 256; f = f + 1) fault[f] = 3'd0;

    function [8:0] frame_character;
        input integer lane;
        input integer period;
        input integer position;
        reg [15:0] event_number, crc;
        integer count, k, p;
        reg [31:0] stub;
        reg [7:0] data;
        reg [2:0] kind;
        begin
            event_number = EVENT_BASE + period;
            count = stub_count(lane, event_number);
            kind = fault[lane * 256 + event_number[7:0]];
            if (lane == SYNC)
                frame_character = position == 0 ? 9'h13C : position == 1 ? {1'b0, event_number[15:8]}
                               : position == 2 ? {1'b0, event_number[7:0] ^ {7'd0, kind == 3'd2}} : 9'h1BC;
            else if (position == 0)
                frame_character = 9'h1FB;
            else if (position == 1)
                frame_character = {1'b0, event_number[15:8]};
            else if (position == 2)
                frame_character = {1'b0, event_number[7:0] ^ {7'd0, kind == 3'd2}};
            else if (position < 3 + 4 * count) begin
                stub = stub_word(lane, event_number, (position - 3) / 4);
                frame_character = {1'b0, stub[31 - 8 * ((position - 3) % 4) -: 8]};
            end else if (position < 246)
                frame_character = kind == 3'd6 ? 9'h000 : 9'h1BC;
            else if (position == 246)
                frame_character = kind == 3'd4 ? 9'h1BC : kind == 3'd6 ? 9'h000 : 9'h1FD;
            else if (position == 247)
                frame_character = count + (kind == 3'd5);
            else begin
                crc = 16'hFFFF;
                for (p = 1; p < 3 + 4 * count; p = p + 1) begin
                    if (p == 1) data = event_number[15:8];
                    else if (p == 2) data = event_number[7:0];
                    else begin
                        stub = stub_word(lane, event_number, (p - 3) / 4);
                        data = stub[31 - 8 * ((p - 3) % 4) -: 8];
                    end
                    crc = crc16(crc, data);
                end
                crc = crc16(crc, count + (kind == 3'd5));
                if (kind == 3'd1) crc = crc ^ 16'h0100;
                frame_character = position == 248 ? {1'b0, crc[15:8]} : {1'b0, crc[7:0]};
            end
        end
    endfunction

    // A late frame starts eight characters into its period and loses its tail.
    // A repeated header restarts the frame at character 9, in the middle of
    // stub 1, and the restarted frame loses its tail.
    function [8:0] lane_character;
        input integer lane;
        input integer period;
        input integer position;
        reg [15:0] event_number;
        begin
            event_number = EVENT_BASE + period;
            if (lane != SYNC && fault[lane * 256 + event_number[7:0]] == 3'd3)
                lane_character = position < 8 ? 9'h1BC : frame_character(lane, period, position - 8);
            else if (lane != SYNC && fault[lane * 256 + event_number[7:0]] == 3'd7 && position >= 9)
                lane_character = frame_character(lane, period, position - 9);
            else
                lane_character = frame_character(lane, period, position);
        end
    endfunction

    // clocks
    reg ref_clock = 1'b0;
    always #4000 ref_clock = ~ref_clock;
    reg clk_core = 1'b0;
    always #3333.5 clk_core = ~clk_core;
    reg clk_host = 1'b0;
    always #4050 clk_host = ~clk_host;

    // serial lanes: skew, slow phase drift and jitter on every transition
    real    start_time = 1000000.0;
    real    skew [0:LANES-1];
    integer mode [0:LANES-1];
    real    drift_ps_per_us = 0.5;
    real    jitter_ps = 150.0;
    reg     [LANES-1:0] lane_serial;
    integer seed = 11;

    integer l;
    initial begin
        for (l = 0; l < LANES; l = l + 1) begin
            skew[l] = 300.0 + 137.0 * l;
            mode[l] = 0;
        end
        // lane 1 of layer 0 arrives 12 link cycles before lane 0
        skew[1] = skew[0] - 96000.0;
        // lane 1 of layer 2 is dead throughout
        mode[5] = 1;
        big_event = EVENT_BASE + 30;
    end

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : sources
            integer bit_index, period, position;
            reg     disparity;
            reg     [9:0] symbol;
            reg     [10:0] entry;
            real    when, noise;
            initial begin
                lane_serial[lane] = 1'b0;
                disparity = 1'b0;
                bit_index = 0;
                #(start_time);
                forever begin
                    when = start_time + bit_index * BIT_PS + skew[lane]
                         + drift_ps_per_us * ($realtime - start_time) / 1.0e6;
                    noise = jitter_ps * (($random(seed) % 1000) / 1000.0);
                    if (when + noise > $realtime) #(when + noise - $realtime);
                    if (bit_index % 10 == 0) begin
                        period = bit_index / 2500;
                        position = (bit_index / 10) % 250;
                        entry = encode_table[{disparity, lane_character(lane, period, position)}];
                        symbol = entry[9:0];
                        disparity = entry[10];
                    end
                    case (mode[lane])
                        0: lane_serial[lane] = symbol[9 - bit_index % 10];
                        1: lane_serial[lane] = 1'b0;
                        default: lane_serial[lane] = $random(seed);
                    endcase
                    bit_index = bit_index + 1;
                end
            end
        end
    endgenerate

    // device: both sides' clocks, sync lane, six layers and the track link
    reg rst_link_left = 1'b1, rst_link_right = 1'b1, rst_core = 1'b1;
    wire eclk_left, eclk_right, clk_left, clk_right, locked_left, locked_right;

    link_clock left_clock (.clk_ref(ref_clock), .rst_ref(1'b0), .clk_edge(eclk_left),
                           .clk_link(clk_left), .locked(locked_left));
    link_clock right_clock (.clk_ref(ref_clock), .rst_ref(1'b0), .clk_edge(eclk_right),
                            .clk_link(clk_right), .locked(locked_right));

    reg         phase_command = 1'b0;
    wire        tick, phased, sync_aligned, status_valid, status_error;
    wire [15:0] tick_event, status_event;
    wire [9:0]  period_position;
    wire [15:0] sync_error_gray, reset_frame_gray, late_frame_gray;
    wire [6:0]  sync_tap;

    // eye scan of each side, the sync lane first on the right
    wire [8:0]  scan_shared_left, scan_shared_right;
    wire [47:0] scan_control;
    wire [83:0] scan_status;
    wire [3:0]  sync_scan_control;
    wire [6:0]  sync_scan_status;

    lane_scan #(.LANES(6), .DWELL(DWELL), .TAP_STEP(TAP_STEP)) left_scan (
        .clk(clk_left), .rst(rst_link_left), .lane_status(scan_status[41:0]),
        .lane_control(scan_control[23:0]), .shared(scan_shared_left)
    );

    lane_scan #(.LANES(7), .DWELL(DWELL), .TAP_STEP(TAP_STEP)) right_scan (
        .clk(clk_right), .rst(rst_link_right), .lane_status({scan_status[83:42], sync_scan_status}),
        .lane_control({scan_control[47:24], sync_scan_control}), .shared(scan_shared_right)
    );

    wire        tick_ahead;
    wire [15:0] tick_ahead_event;
    sync_link sync (
        .clk_edge(eclk_right), .clk_link(clk_right), .rst_link(rst_link_right),
        .sync_pad(lane_serial[SYNC]), .scan_shared(scan_shared_right),
        .scan_control(sync_scan_control), .scan_status(sync_scan_status),
        .clk_host(clk_host), .phase_command(phase_command),
        .tick(tick), .tick_event(tick_event), .tick_ahead(tick_ahead), .tick_ahead_event(tick_ahead_event),
        .phased(phased), .period_position(period_position),
        .sync_aligned(sync_aligned),
        .sync_tap(sync_tap), .sync_retrain(), .status_valid(status_valid), .status_event(status_event),
        .status_error(status_error), .sync_errors(sync_error_gray)
    );

    wire        left_tick, left_phased;
    wire [15:0] left_event;
    period_crossing crossing (
        .clk_source(clk_right), .rst_source(rst_link_right), .tick(tick_ahead),
        .tick_event(tick_ahead_event), .phased(phased), .clk_target(clk_left),
        .rst_target(rst_link_left), .target_tick(left_tick), .target_event(left_event),
        .target_phased(left_phased)
    );

    wire [5:0]    layer_empty;
    reg  [5:0]    layer_read;
    wire [197:0]  layer_data;
    wire [11:0]   lane_aligned;
    wire [83:0]   lane_taps;
    wire [5:0]    event_done;
    wire [95:0]   done_event;
    wire [11:0]   lane_bad;

    genvar layer;
    generate
        for (layer = 0; layer < 6; layer = layer + 1) begin : layers
            layer_link #(
                .LAYER(layer),
                .TICK_LAG(1)
            ) link (
                .clk_edge(layer < 3 ? eclk_left : eclk_right),
                .clk_link(layer < 3 ? clk_left : clk_right),
                .rst_link(layer < 3 ? rst_link_left : rst_link_right),
                .lane_pad(lane_serial[2 * layer + 1 -: 2]),
                .tick(layer < 3 ? left_tick : tick),
                .tick_event(layer < 3 ? left_event : tick_event),
                .phased(layer < 3 ? left_phased : phased),
                .cfg_skew_window(6'd16),
                .scan_shared(layer < 3 ? scan_shared_left : scan_shared_right),
                .scan_control(scan_control[8 * layer + 7 -: 8]),
                .scan_status(scan_status[14 * layer + 13 -: 14]),
                .clk_core(clk_core),
                .rst_core(rst_core),
                .layer_empty(layer_empty[layer]),
                .layer_read(layer_read[layer]),
                .layer_data(layer_data[33 * layer + 32 -: 33]),
                .lane_aligned(lane_aligned[2 * layer + 1 -: 2]),
                .lane_taps(lane_taps[14 * layer + 13 -: 14]),
                .lane_retrain(),
                .event_done(event_done[layer]),
                .done_event(done_event[16 * layer + 15 -: 16]),
                .lane_bad(lane_bad[2 * layer + 1 -: 2])
            );
        end
    endgenerate

    reg         result_write = 1'b0, result_last = 1'b0;
    reg  [63:0] result_data = 64'd0;
    wire [1:0]  track_lane;
    wire        frame_start, reset_frame, late_frame;

    track_link track (
        .clk_core(clk_core), .rst_core(rst_core), .result_write(result_write),
        .result_data(result_data), .result_last(result_last), .clk_edge(eclk_right),
        .clk_link(clk_right), .rst_link(rst_link_right), .tick(tick),
        .tick_event(tick_event), .phased(phased), .period_position(period_position),
        .status_valid(status_valid),
        .status_event(status_event), .status_error(status_error),
        .cfg_latency(LATENCY[11:0]), .track_lane(track_lane), .frame_start(frame_start),
        .reset_frame(reset_frame), .late_frame(late_frame), .reset_frames(reset_frame_gray),
        .late_frames(late_frame_gray)
    );

    // expectations per event number (low 8 bits): lane state and frame flags
    // lane: 0 good, 1 bad with all stubs, 2 bad without stubs, 3 either
    reg [1:0] expect_lane [0:12 * 256 - 1];
    reg [1:0] expect_reset [0:255];
    reg [1:0] expect_late [0:255];
    reg [1:0] expect_sync [0:255];
    reg       withhold [0:255];
    // a lane that must be bad and keep exactly this many stubs, or -1
    integer   expect_kept [0:12 * 256 - 1];
    integer e;
    initial begin
        for (e = 0; e < 12 * 256; e = e + 1) expect_lane[e] = (e / 256 == 5) ? 2'd2 : 2'd0;
        for (e = 0; e < 12 * 256; e = e + 1) expect_kept[e] = -1;
        for (e = 0; e < 256; e = e + 1) begin
            expect_reset[e] = 2'd0;
            expect_late[e] = 2'd0;
            expect_sync[e] = 2'd0;
            withhold[e] = 1'b0;
        end
    end

    task expect_lane_range;
        input integer lane_index;
        input integer first;
        input integer last;
        input [1:0] value;
        integer n;
        for (n = first; n <= last; n = n + 1)
            expect_lane[lane_index * 256 + ((EVENT_BASE + n) & 255)] = value;
    endtask

    task expect_frames;
        input integer which;
        input integer first;
        input integer last;
        input [1:0] value;
        integer n;
        for (n = first; n <= last; n = n + 1)
            case (which)
                0: expect_reset[(EVENT_BASE + n) & 255] = value;
                1: expect_late[(EVENT_BASE + n) & 255] = value;
                default: expect_sync[(EVENT_BASE + n) & 255] = value;
            endcase
    endtask

    // core side: read every layer, with a stall now and then
    integer core_cycle = 0;
    always @(posedge clk_core) core_cycle <= core_cycle + 1;
    always @* layer_read = ~layer_empty & {6{core_cycle % 5 != 2}} & {6{!rst_core}};

    reg  [31:0] stream [0:6 * 128 - 1];
    integer     stream_count [0:5];
    integer     events_checked = 0, merged_stubs = 0, bad_seen = 0;
    reg  [11:0] event_bad [0:255];
    // result of each layer event, 1 as expected and 2 not
    reg  [1:0]  layer_result [0:6 * 256 - 1];
    integer     kept0, kept1;
    reg  [5:0]  event_layers [0:255];
    reg         event_ready [0:255];
    integer     prefix0, prefix1, total, count0, count1, k, i, j, lane0, lane1, layer_index;
    reg         match, found;
    reg  [15:0] end_event;
    reg  [1:0]  end_bad;
    reg  [1:0]  want0, want1;

    initial for (i = 0; i < 6; i = i + 1) stream_count[i] = 0;
    initial for (i = 0; i < 256; i = i + 1) begin
        event_layers[i] = 6'd0;
        event_ready[i] = 1'b0;
    end
    integer     result_index;
    initial for (result_index = 0; result_index < 6 * 256; result_index = result_index + 1)
        layer_result[result_index] = 2'd0;

    // check one layer's event against the stubs that were sent
    task check_layer_event;
        input integer layer_number;
        begin
            lane0 = 2 * layer_number;
            lane1 = 2 * layer_number + 1;
            count0 = stub_count(lane0, end_event);
            count1 = stub_count(lane1, end_event);
            want0 = expect_lane[lane0 * 256 + end_event[7:0]];
            want1 = expect_lane[lane1 * 256 + end_event[7:0]];
            kept0 = expect_kept[lane0 * 256 + end_event[7:0]];
            kept1 = expect_kept[lane1 * 256 + end_event[7:0]];
            total = stream_count[layer_number];
            layer_result[layer_number * 256 + end_event[7:0]] = 2'd1;
            found = 1'b0;
            for (prefix0 = 0; prefix0 <= count0 && !found; prefix0 = prefix0 + 1) begin
                prefix1 = total - prefix0;
                if (prefix1 >= 0 && prefix1 <= count1) begin
                    match = 1'b1;
                    j = 0;
                    for (k = 0; k < 60; k = k + 1) begin
                        if (k < prefix0) begin
                            if (stream[layer_number * 128 + j] !== stub_word(lane0, end_event, k)) match = 1'b0;
                            j = j + 1;
                        end
                        if (k < prefix1) begin
                            if (stream[layer_number * 128 + j] !== stub_word(lane1, end_event, k)) match = 1'b0;
                            j = j + 1;
                        end
                    end
                    // a good lane, or one bad by CRC or number, gives all its stubs
                    if (match && (end_bad[0] == 1'b0 || want0 == 2'd1) && prefix0 != count0) match = 1'b0;
                    if (match && (end_bad[1] == 1'b0 || want1 == 2'd1) && prefix1 != count1) match = 1'b0;
                    if (match && want0 == 2'd2 && prefix0 != 0) match = 1'b0;
                    if (match && want1 == 2'd2 && prefix1 != 0) match = 1'b0;
                    if (match && kept0 >= 0 && prefix0 != kept0) match = 1'b0;
                    if (match && kept1 >= 0 && prefix1 != kept1) match = 1'b0;
                    if (match) found = 1'b1;
                end
            end
            if (!found) begin
                layer_result[layer_number * 256 + end_event[7:0]] = 2'd2;
                error("layer stubs differ from the merged order of the lanes");
                $display("    layer %0d event %0d: %0d stubs, lanes sent %0d and %0d, bad %b", layer_number,
                         end_event, total, count0, count1, end_bad);
            end
            if ((want0 == 2'd0 && end_bad[0]) || (want0 != 2'd0 && want0 != 2'd3 && !end_bad[0])
                || (want1 == 2'd0 && end_bad[1]) || (want1 != 2'd0 && want1 != 2'd3 && !end_bad[1])
                || (kept0 >= 0 && !end_bad[0]) || (kept1 >= 0 && !end_bad[1])) begin
                layer_result[layer_number * 256 + end_event[7:0]] = 2'd2;
                error("lane bad flags differ");
                $display("    layer %0d event %0d bad %b expected %0d %0d", layer_number, end_event,
                         end_bad, want0, want1);
            end
            if (end_bad != 2'b00) bad_seen = bad_seen + 1;
            merged_stubs = merged_stubs + total;
            events_checked = events_checked + 1;
        end
    endtask

    // After a core reset in traffic, a layer's first word is the end word of the event that the
    // reset cut, which the stub path drops. Skip it and the stubs before it.
    integer layer_loop;
    reg [5:0] cut_pending = 6'd0;
    always @(posedge clk_core) begin
        if (rst_core && events_checked > 0)
            cut_pending = 6'b111111;
        for (layer_loop = 0; layer_loop < 6; layer_loop = layer_loop + 1)
            if (layer_read[layer_loop]) begin
                if (layer_data[33 * layer_loop + 32] && cut_pending[layer_loop]) begin
                    cut_pending[layer_loop] = 1'b0;
                    stream_count[layer_loop] = 0;
                end else if (layer_data[33 * layer_loop + 32]) begin
                    end_event = layer_data[33 * layer_loop + 31 -: 16];
                    end_bad = layer_data[33 * layer_loop + 1 -: 2];
                    if (layer_data[33 * layer_loop + 15 -: 14] != 14'd0)
                        error("end word bits 15:2 not zero");
                    check_layer_event(layer_loop);
                    stream_count[layer_loop] = 0;
                    event_bad[end_event[7:0]][2 * layer_loop +: 2] = end_bad;
                    event_layers[end_event[7:0]][layer_loop] = 1'b1;
                    if (&event_layers[end_event[7:0]]) begin
                        event_layers[end_event[7:0]] = 6'd0;
                        event_ready[end_event[7:0]] = 1'b1;
                    end
                end else if (stream_count[layer_loop] < 128) begin
                    stream[layer_loop * 128 + stream_count[layer_loop]] = layer_data[33 * layer_loop + 31 -: 32];
                    stream_count[layer_loop] = stream_count[layer_loop] + 1;
                end
            end
        if (rst_core) begin
            for (layer_loop = 0; layer_loop < 6; layer_loop = layer_loop + 1)
                stream_count[layer_loop] = 0;
            // no port offers a word while the core is in reset
            if (layer_empty != 6'b111111)
                error("a layer FIFO offers a word while the core is in reset");
        end
    end

    // core results: the header and hashed track words, some time after the event closes
    function [5:0] track_count;
        input [15:0] event_number;
        track_count = (event_number == big_event) ? 6'd48 : hash(event_number + 99) % 9;
    endfunction

    function [63:0] track_word;
        input [15:0] event_number;
        input integer index;
        track_word = {hash(event_number * 7 + index), hash(event_number * 13 + index + 5)};
    endfunction

    function [2:0] hash_bits;
        input [15:0] event_number;
        reg [31:0] value;
        begin
            value = hash(event_number);
            hash_bits = value[2:0];
        end
    endfunction

    reg  [63:0] core_header [0:255];
    integer     result_queue [0:15];
    integer     queue_head = 0, queue_tail = 0, wait_cycles, word_index;
    integer     scan_event, result_slot;
    reg  [15:0] result_event;
    always @(posedge clk_core) begin
        if (rst_core)
            for (scan_event = 0; scan_event < 256; scan_event = scan_event + 1) begin
                event_ready[scan_event] = 1'b0;
                event_layers[scan_event] = 6'd0;
            end
        else
            for (scan_event = 0; scan_event < 256; scan_event = scan_event + 1)
                if (event_ready[scan_event]) begin
                    event_ready[scan_event] = 1'b0;
                    result_queue[queue_tail % 16] = scan_event;
                    queue_tail = queue_tail + 1;
                end
    end

    initial begin
        forever begin
            @(posedge clk_core);
            if (queue_head != queue_tail && !rst_core) begin
                result_slot = result_queue[queue_head % 16];
                queue_head = queue_head + 1;
                // the event number's high bits follow from the recent ticks
                result_event = tick_event - ((tick_event[7:0] - result_slot[7:0]) & 8'hFF);
                wait_cycles = 300;
                while (wait_cycles > 0 && !rst_core) begin
                    @(posedge clk_core);
                    wait_cycles = wait_cycles - 1;
                end
                if (!rst_core && !withhold[result_slot]) begin
                    core_header[result_slot] = {result_event, track_count(result_event),
                        hash_bits(result_event), 3'd0, event_bad[result_slot], 8'd3, 9'd17, 7'd0};
                    for (word_index = 0; word_index <= track_count(result_event) && !rst_core;
                         word_index = word_index + 1) begin
                        result_write <= 1'b1;
                        result_last <= word_index == track_count(result_event);
                        result_data <= word_index == 0 ? core_header[result_slot]
                                                       : track_word(result_event, word_index);
                        @(posedge clk_core);
                    end
                    result_write <= 1'b0;
                    result_last <= 1'b0;
                end
            end
            if (rst_core) begin
                queue_head = queue_tail;
                result_write <= 1'b0;
            end
        end
    end

    // Output characters may break where the framer re-anchors after a phase
    // change, so the first two frames after one are not checked.
    integer     quiet_frames = 2;

    // ticks and frame starts, counted in link_right cycles
    integer right_cycle = 0, frames_started = 0, frame_timing_errors = 0, last_frame_cycle = -1;
    integer tick_cycle [0:255];
    always @(posedge clk_right) begin
        right_cycle <= right_cycle + 1;
        if (tick) tick_cycle[tick_event[7:0]] <= right_cycle;
        if (frame_start) begin
            frames_started = frames_started + 1;
            if (quiet_frames > 0 && frames_started > 1) quiet_frames = quiet_frames - 1;
            if (right_cycle - tick_cycle[(track.framer.frame_event[7:0] + 8'd1) & 8'hFF] != LATENCY) begin
                frame_timing_errors = frame_timing_errors + 1;
                error("frame start is not LATENCY cycles after the boundary");
            end
            // K27.7 starts 1101 or 0010 on both lanes at the serializer inputs in this cycle
            if ((track.nibbles[7:4] != 4'b1101 && track.nibbles[7:4] != 4'b0010)
                || (track.nibbles[3:0] != 4'b1101 && track.nibbles[3:0] != 4'b0010)) begin
                frame_timing_errors = frame_timing_errors + 1;
                error("K27.7 is not at the serializer inputs in the frame start cycle");
            end
            if (last_frame_cycle >= 0 && right_cycle - last_frame_cycle != 625 && phased)
                $display("    frame after %0d cycles", right_cycle - last_frame_cycle);
            last_frame_cycle = right_cycle;
        end
    end

    // output lanes: sample mid-bit, align on commas, decode
    reg  [9:0]  out_window [0:1];
    integer     out_bit [0:1];
    integer     out_phase [0:1];
    integer     frame_bit_start [0:1];
    reg  [63:0] out_words [0:1][0:31];
    integer     out_bytes [0:1];
    reg         out_in_frame [0:1];
    reg         out_done [0:1];
    integer     frames_checked = 0, frames_reset = 0, frames_late = 0, frames_sync = 0;
    // sync_err of each checked frame, bit 1 set once checked
    reg  [1:0]  frame_sync [0:255];
    integer     frame_slot;
    initial for (frame_slot = 0; frame_slot < 256; frame_slot = frame_slot + 1) frame_sync[frame_slot] = 2'd0;

    initial begin
        out_bit[0] = 0; out_bit[1] = 0;
        out_phase[0] = -1; out_phase[1] = -1;
        out_in_frame[0] = 0; out_in_frame[1] = 0;
        out_done[0] = 0; out_done[1] = 0;
    end

    task output_character;
        input integer lane_number;
        input [8:0] character;
        begin
            if (character == 9'h1FB) begin
                out_in_frame[lane_number] = 1'b1;
                out_done[lane_number] = 1'b0;
                out_bytes[lane_number] = 0;
                frame_bit_start[lane_number] = out_bit[lane_number];
            end else if (out_in_frame[lane_number] && character[8]) begin
                out_in_frame[lane_number] = 1'b0;
                out_done[lane_number] = 1'b1;
                if (out_done[0] && out_done[1]) begin
                    out_done[0] = 1'b0;
                    out_done[1] = 1'b0;
                    if (quiet_frames == 0) check_frame;
                end
            end else if (out_in_frame[lane_number]) begin
                out_words[lane_number][out_bytes[lane_number] / 8] =
                    {out_words[lane_number][out_bytes[lane_number] / 8][55:0], character[7:0]};
                out_bytes[lane_number] = out_bytes[lane_number] + 1;
            end
        end
    endtask

    reg  [63:0] header, trailer, frame_word;
    reg  [31:0] crc;
    integer     words, tracks, b;
    reg  [7:0]  slot;
    task check_frame;
        begin
            header = out_words[0][0];
            slot = header[55:48];
            words = (out_bytes[0] + out_bytes[1]) / 8;
            tracks = words - 2;
            trailer = (words % 2) ? out_words[0][words / 2] : out_words[1][words / 2 - 1];
            if (frame_bit_start[0] != frame_bit_start[1])
                error("output lanes start their frames at different times");
            if (out_bytes[0] % 8 != 0 || out_bytes[1] % 8 != 0 || out_bytes[0] - out_bytes[1] > 8
                || out_bytes[1] > out_bytes[0])
                error("output lane byte counts do not split the frame");
            crc = 32'hFFFFFFFF;
            for (i = 0; i < words - 1; i = i + 1) begin
                frame_word = (i % 2) ? out_words[1][i / 2] : out_words[0][i / 2];
                for (b = 7; b >= 0; b = b - 1) crc = crc32(crc, frame_word[8 * b +: 8]);
            end
            if (trailer !== {header[63:48], words[15:0], crc})
                error("trailer differs");
            if (header[47:42] != tracks)
                error("header track count differs from the frame");
            if (expect_reset[slot] != 2'd2 && header[38] != expect_reset[slot][0]) begin
                error("reset flag differs");
                $display("    event %0d reset %b", header[63:48], header[38]);
            end
            if (expect_late[slot] != 2'd2 && header[36] != expect_late[slot][0]) begin
                error("late flag differs");
                $display("    event %0d late %b", header[63:48], header[36]);
            end
            if (expect_sync[slot] != 2'd2 && header[37] != expect_sync[slot][0]) begin
                error("sync_err flag differs");
                $display("    event %0d sync_err %b", header[63:48], header[37]);
            end
            if (header[38] || header[36]) begin
                if (header[47:39] != 9'd0 || header[35:0] != 36'd0 || tracks != 0)
                    error("reset or late frame is not empty");
            end else begin
                if ({header[63:39], header[35:0]} !== {core_header[slot][63:39], core_header[slot][35:0]})
                    error("header differs from the core's");
                for (i = 1; i <= tracks; i = i + 1) begin
                    frame_word = (i % 2) ? out_words[1][i / 2] : out_words[0][i / 2];
                    if (frame_word !== track_word(header[63:48], i))
                        error("track word differs");
                end
            end
            frame_sync[slot] = {1'b1, header[37]};
            frames_checked = frames_checked + 1;
            if (header[38]) frames_reset = frames_reset + 1;
            if (header[36]) frames_late = frames_late + 1;
            if (header[37]) frames_sync = frames_sync + 1;
        end
    endtask

    genvar output_lane;
    generate
        for (output_lane = 0; output_lane < 2; output_lane = output_lane + 1) begin : receivers
            always @(eclk_right) begin
                #1000;
                out_window[output_lane] = {out_window[output_lane][8:0], track_lane[output_lane]};
                out_bit[output_lane] = out_bit[output_lane] + 1;
                if (out_phase[output_lane] < 0 && (out_window[output_lane] == 10'b0011111010
                                                   || out_window[output_lane] == 10'b1100000101))
                    out_phase[output_lane] = out_bit[output_lane] % 10;
                if (out_phase[output_lane] >= 0 && out_bit[output_lane] % 10 == out_phase[output_lane]) begin
                    if (!decode_table[out_window[output_lane]][9]) begin
                        if (quiet_frames == 0) error("code error on an output lane");
                        out_phase[output_lane] = -1;
                        out_in_frame[output_lane] = 1'b0;
                        out_done[output_lane] = 1'b0;
                    end else
                        output_character(output_lane, decode_table[out_window[output_lane]][8:0]);
                end
            end
        end
    endgenerate

    // status pulses
    integer sync_errors = 0, reset_frames = 0, late_frames = 0;
    integer counted_sync = 0, counted_reset = 0, counted_late = 0;
    always @(posedge clk_right) begin
        if (status_valid && status_error) sync_errors = sync_errors + 1;
        if (reset_frame) reset_frames = reset_frames + 1;
        if (late_frame) late_frames = late_frames + 1;
        // the Gray counters restart with link_right
        if (rst_link_right) begin
            counted_sync = 0;
            counted_reset = 0;
            counted_late = 0;
        end else begin
            if (status_valid && status_error) counted_sync = counted_sync + 1;
            if (reset_frame) counted_reset = counted_reset + 1;
            if (late_frame) counted_late = counted_late + 1;
        end
    end

    function [15:0] from_gray;
        input [15:0] value;
        integer i;
        begin
            from_gray[15] = value[15];
            for (i = 14; i >= 0; i = i - 1) from_gray[i] = from_gray[i + 1] ^ value[i];
        end
    endfunction

    // Keep the sync status of each event and read SYNC_ERRORS four cycles
    // after it, once the count and its Gray register have followed.
    reg  [1:0]  status_seen [0:255];
    integer     status_errors [0:255];
    integer     status_slot, status_wait = 0;
    initial for (status_slot = 0; status_slot < 256; status_slot = status_slot + 1)
        status_seen[status_slot] = 2'd0;
    always @(posedge clk_right) begin
        if (status_valid) begin
            status_seen[status_event[7:0]] = {1'b1, status_error};
            status_slot = status_event[7:0];
            status_wait = 4;
        end else if (status_wait > 0) begin
            status_wait = status_wait - 1;
            if (status_wait == 0) status_errors[status_slot] = from_gray(sync_error_gray);
        end
    end

    // Scan bounds in link cycles: one pass of a side with every lane set at
    // the highest centre, and the hunt for a comma after it.
    localparam HUNT_CYCLES = 633;

    function integer scan_pass;
        input integer lanes;
        integer dwells;
        begin
            dwells = 128 / TAP_STEP;
            scan_pass = 9 + dwells * (DWELL + 9 + 2 * lanes) + (dwells - 1) * (2 * TAP_STEP + 1)
                      + lanes * (2 + 4 + 2 * 126 + 1);
        end
    endfunction

    // last loss and last alignment of each data lane
    real lost_time [0:11];
    real aligned_time [0:11];
    generate
        for (lane = 0; lane < 12; lane = lane + 1) begin : alignment_times
            initial begin
                lost_time[lane] = 0.0;
                aligned_time[lane] = 0.0;
            end
            always @(negedge lane_aligned[lane]) lost_time[lane] = $realtime;
            always @(posedge lane_aligned[lane]) aligned_time[lane] = $realtime;
        end
    endgenerate

    // Garble some lanes for two periods. Each must lose alignment and be aligned
    // again within two passes and a hunt of its side after the good signal
    // returns, while every other lane keeps good events.
    real    garble_start, garble_end, garble_bound;
    integer garble_first, garble_late;
    task garble;
        input [11:0] lanes;
        input [8*64-1:0] name;
        integer k;
        begin
            garble_first = period_now(0) + 1;
            for (k = 0; k < 12; k = k + 1)
                if (lanes[k]) expect_lane_range(k, garble_first - 1, garble_first + 2 + 18, 2'd3);
            wait_period(garble_first);
            #1000000;
            garble_start = $realtime;
            for (k = 0; k < 12; k = k + 1) if (lanes[k]) mode[k] = 2;
            #(2 * PERIOD_PS);
            for (k = 0; k < 12; k = k + 1) if (lanes[k]) mode[k] = 0;
            garble_end = $realtime;
            garble_bound = 8000.0 * (2 * scan_pass(7) + HUNT_CYCLES);
            while ((lane_aligned & lanes) != lanes && $realtime < garble_end + 2.0 * garble_bound)
                #100000;
            garble_late = 0;
            for (k = 0; k < 12; k = k + 1)
                if (lanes[k]) begin
                    garble_bound = 8000.0 * (2 * scan_pass(k < 6 ? 6 : 7) + HUNT_CYCLES);
                    $display("    lane %0d lost %0.1f us after the start, aligned %0.1f us after the return (bound %0.1f), tap %0d",
                             k, (lost_time[k] - garble_start) / 1.0e6, (aligned_time[k] - garble_end) / 1.0e6,
                             garble_bound / 1.0e6, lane_taps[7 * k +: 7]);
                    if (lost_time[k] < garble_start || !lane_aligned[k]
                        || aligned_time[k] - garble_end > garble_bound)
                        garble_late = garble_late + 1;
                end
            $display("  %0s: back in period %0d", name, period_now(0));
            check(garble_late == 0, name);
        end
    endtask

    // scenario
    real    t_reset_start, t_reset_end;
    integer phase_period, aligned_lanes, n, retrain_period, eye_error, ideal;
    integer header_period, header_slot, sync_period, sync_slot, later, later_bad;
    real    link_start;
    reg     all_aligned;

    function integer period_now;
        input dummy;
        period_now = ($realtime - start_time) / PERIOD_PS;
    endfunction

    task wait_period;
        input integer target;
        begin
            while ($realtime < start_time + target * PERIOD_PS) #100000;
        end
    endtask

    initial begin
        $display("link_tb: link unit with serial lanes");
        #200000;
        rst_core = 1'b0;
        wait (locked_left && locked_right);
        repeat (8) @(posedge clk_right);
        rst_link_right = 1'b0;
        link_start = $realtime;
        @(posedge clk_left);
        rst_link_left = 1'b0;

        // alignment and eye centring
        wait (phased);
        phase_period = period_now(0);
        $display("  phased in period %0d at %0t ns, sync tap %0d", phase_period, $time / 1000, sync_tap);
        check(phase_period < PHASE_BY, "period counter phased at a sync boundary after reset");
        // The first events after phasing may see lanes outside the window.
        for (l = 0; l < 12; l = l + 1) expect_lane_range(l, 0, phase_period + 2, 2'd3);
        wait_period(phase_period + 3);
        all_aligned = (lane_aligned | 12'b0000_0010_0000) == 12'hFFF && lane_aligned[5] == 1'b0;
        check(all_aligned, "every live lane aligned, the dead lane not");
        // one lane that never finds an eye holds no other lane out
        n = 0;
        garble_end = link_start;
        for (l = 0; l < 12; l = l + 1)
            if (l != 5) begin
                if (aligned_time[l] > garble_end) garble_end = aligned_time[l];
                if (!lane_aligned[l] || aligned_time[l] - link_start > 8000.0 * (scan_pass(l < 6 ? 6 : 7) + HUNT_CYCLES)) begin
                    n = n + 1;
                    $display("    lane %0d aligned %b, %0.1f us after the link reset", l, lane_aligned[l],
                             (aligned_time[l] - link_start) / 1.0e6);
                end
            end
        $display("  last live lane aligned %0.1f us after the link reset, bound %0.1f us",
                 (garble_end - link_start) / 1.0e6, 8000.0 * (scan_pass(7) + HUNT_CYCLES) / 1.0e6);
        check(n == 0, "live lanes aligned within P + H of the link reset");
        // The eye centre is half a bit after the transitions seen at the IDDR, whatever
        // the pipeline, so compare each tap with the lane's skew modulo one bit.
        eye_error = 0;
        for (l = 0; l < 12; l = l + 1)
            if (l != 5) begin
                ideal = (2000 - ($rtoi(skew[l] + 3000000.0) % 2000) + 1000) % 2000 / 25;
                n = (lane_taps[7 * l +: 7] - ideal + 160) % 80;
                if (n > 40) n = 80 - n;
                if (n > 10) begin
                    eye_error = eye_error + 1;
                    $display("    lane %0d tap %0d, eye centre near tap %0d", l, lane_taps[7 * l +: 7], ideal);
                end
            end
        check(eye_error == 0, "every tap within 10 taps of the eye centre");

`ifdef LINK_FULL_SCAN
        wait_period(phase_period + 10);
        $display("  %0d layer events checked, %0d frames checked", events_checked, frames_checked);
        check(events_checked >= 6 * 6 && frames_checked >= 5, "events and frames after the full scan");
        check(errors == 0, "no stream, flag or frame errors");
        $display("%0d passed, %0d failed", passed, failed);
        $finish_and_return(failed != 0);
`endif

        // faults: bad CRC, wrong event number, header outside the window,
        // no trailer, wrong stub count, too many stubs
        n = phase_period + 5;
        fault[8 * 256 + ((EVENT_BASE + n) & 255)] = 3'd1;
        expect_lane_range(8, n, n, 2'd1);
        fault[9 * 256 + ((EVENT_BASE + n + 1) & 255)] = 3'd2;
        expect_lane_range(9, n + 1, n + 1, 2'd1);
        fault[10 * 256 + ((EVENT_BASE + n) & 255)] = 3'd3;
        expect_lane_range(10, n, n, 2'd2);
        fault[2 * 256 + ((EVENT_BASE + n + 1) & 255)] = 3'd4;
        expect_lane_range(2, n + 1, n + 1, 2'd1);
        fault[11 * 256 + ((EVENT_BASE + n + 2) & 255)] = 3'd5;
        expect_lane_range(11, n + 2, n + 2, 2'd1);
        // a 61st stub in place of the fill and trailer on lane 8 of the 60-stub event
        fault[8 * 256 + (big_event & 255)] = 3'd6;
        expect_lane_range(8, big_event - EVENT_BASE, big_event - EVENT_BASE, 2'd1);

        // Send the header of lane 1 again in the middle of stub 1. Lane 1 runs
        // 12 link cycles early, which keeps the second header inside the window.
        header_period = phase_period + 5;
        while (stub_count(1, EVENT_BASE + header_period) < 3) header_period = header_period + 1;
        header_slot = (EVENT_BASE + header_period) & 255;
        fault[1 * 256 + header_slot] = 3'd7;
        expect_lane_range(1, header_period, header_period, 2'd3);
        expect_kept[1 * 256 + header_slot] = 1;

        // sync boundary on time with a wrong event number
        sync_period = phase_period + 7;
        sync_slot = (EVENT_BASE + sync_period) & 255;
        fault[SYNC * 256 + sync_slot] = 3'd2;
        expect_frames(2, sync_period, sync_period, 2'd1);

        // retrain lane 6 while the others run
        retrain_period = phase_period + 8;
        expect_lane_range(6, retrain_period - 1, retrain_period + 12, 2'd3);
        wait_period(retrain_period);
        #1000000;
        mode[6] = 2;
        #1500000;
        mode[6] = 0;
        wait (lane_aligned[6] == 1'b0);
        check(1'b1, "lane 6 lost alignment on garbage");
        wait (lane_aligned[6] == 1'b1);
        $display("  lane 6 aligned again in period %0d, tap %0d", period_now(0), lane_taps[42 +: 7]);
        check(period_now(0) < retrain_period + 10, "lane 6 retrained on its own");

        // second header: lane 1 keeps stub 0 of that event and is good after it
        while (layer_result[(header_slot + 4) & 255] == 2'd0 && period_now(0) < header_period + 9)
            #100000;
        later_bad = 0;
        for (later = 1; later <= 4; later = later + 1)
            if (layer_result[(header_slot + later) & 255] != 2'd1) later_bad = later_bad + 1;
        $display("  second header on lane 1 in event %0d (%0d stubs): layer 0 results %0d, then %0d %0d %0d %0d",
                 EVENT_BASE + header_period, stub_count(1, EVENT_BASE + header_period),
                 layer_result[header_slot], layer_result[(header_slot + 1) & 255],
                 layer_result[(header_slot + 2) & 255], layer_result[(header_slot + 3) & 255],
                 layer_result[(header_slot + 4) & 255]);
        check(layer_result[header_slot] == 2'd1, "second header in the window: lane 1 bad, stub 0 kept");
        check(later_bad == 0, "lane 1 complete and good in the next four events");

        // wrong boundary number: sync_err in that event only, phase kept
        while (frame_sync[(sync_slot + 3) & 255] == 2'd0 && period_now(0) < sync_period + 9)
            #100000;
        later_bad = 0;
        for (later = -1; later <= 3; later = later + 1)
            if (later != 0 && (status_seen[(sync_slot + later) & 255] != 2'b10
                               || frame_sync[(sync_slot + later) & 255] != 2'b10))
                later_bad = later_bad + 1;
        $display("  wrong boundary number in event %0d: status %b, frame %b, SYNC_ERRORS %0d to %0d",
                 EVENT_BASE + sync_period, status_seen[sync_slot], frame_sync[sync_slot],
                 status_errors[(sync_slot - 1) & 255], status_errors[sync_slot]);
        check(status_seen[sync_slot] == 2'b11 && frame_sync[sync_slot] == 2'b11,
              "boundary with a wrong event number sets sync_err");
        check(status_errors[sync_slot] - status_errors[(sync_slot - 1) & 255] == 1,
              "SYNC_ERRORS counts the wrong event number");
        check(later_bad == 0, "no sync_err in the events around it");
        n = 0;
        for (later = 0; later <= 3; later = later + 1)
            if (tick_cycle[(sync_slot + later) & 255] - tick_cycle[(sync_slot - 1) & 255] !== 625 * (later + 1))
                n = n + 1;
        check(n == 0 && phased, "period counter kept its phase through the wrong number");

        // two lanes of different layers and sides lost at once, then every
        // lane of the left side, with lane 5 still dead
        garble(12'b0010_0000_0100, "lanes 2 and 9 lost at once, back within 2P + H");
        garble(12'b0000_0001_1111, "every left lane lost at once, back within 2P + H");

        // late results for one event
        n = period_now(0) + 2;
        withhold[(EVENT_BASE + n) & 255] = 1'b1;
        expect_frames(1, n, n, 2'd1);

        // DR-4: sync lane silent for three periods, then one character late
        n = period_now(0) + 4;
        wait_period(n);
        #2000000;
        mode[SYNC] = 1;
        expect_frames(2, n, n + 60, 2'd2);
        expect_frames(2, n + 2, n + 3, 2'd1);
        wait_period(n + 3);
        #2000000;
        skew[SYNC] = skew[SYNC] + 20000.0;
        mode[SYNC] = 0;
        wait (sync_aligned == 1'b0);
        wait (sync_aligned == 1'b1);
        $display("  sync lane aligned again in period %0d", period_now(0));
        wait_period(period_now(0) + 2);
        expect_frames(2, period_now(0), period_now(0) + 1, 2'd1);
        wait_period(period_now(0) + 2);
        check(phased, "period counter kept its phase through the sync loss");

        // REPHASE: one unphased period, then the new phase
        expect_frames(2, period_now(0) - 1, period_now(0) + 8, 2'd2);
        for (l = 0; l < 12; l = l + 1) expect_lane_range(l, period_now(0), period_now(0) + 4, 2'd3);
        quiet_frames = 3;
        @(posedge clk_host) phase_command <= 1'b1;
        @(posedge clk_host) phase_command <= 1'b0;
        wait (!phased);
        wait (phased);
        $display("  re-phased on command in period %0d", period_now(0));
        n = period_now(0);
        check(1'b1, "REPHASE command re-phased the period counter");
        expect_frames(2, n + 3, n + 60, 2'd0);

        // core reset in mid-traffic
        wait_period(n + 4);
        #1700000;
        t_reset_start = $realtime;
        expect_frames(0, n + 2, n + 5, 2'd2);
        expect_frames(0, n + 3, n + 4, 2'd1);
        for (l = 0; l < 12; l = l + 1) expect_lane_range(l, n + 3, n + 6, 2'd3);
        @(posedge clk_core) rst_core <= 1'b1;
        #3000000;
        @(posedge clk_core) rst_core <= 1'b0;
        t_reset_end = $realtime;
        n = period_now(0);

        // a full 60-stub lane pair and 48 tracks
        big_event = EVENT_BASE + n + 1;
        wait_period(n + 6);
        #3500000;

        // link_right reset: automatic re-phase
        for (l = 0; l < 12; l = l + 1) expect_lane_range(l, n + 5, n + 20, 2'd3);
        expect_frames(0, n + 4, n + 20, 2'd2);
        expect_frames(1, n + 4, n + 20, 2'd2);
        expect_frames(2, n + 4, n + 20, 2'd2);
        quiet_frames = 2;
        @(posedge clk_right) rst_link_right <= 1'b1;
        repeat (8) @(posedge clk_right);
        rst_link_right <= 1'b0;
        wait (!phased);
        check(!phased, "link_right reset clears the phase");
        wait (phased);
        $display("  re-phased after the link_right reset in period %0d", period_now(0));
        check(1'b1, "period counter re-phased after the link_right reset");
        n = frames_checked;
        wait_period(period_now(0) + 7);
        check(frames_checked >= n + 2, "frames resume after the re-phase");

        // summary
        $display("  %0d layer events checked, %0d stubs, %0d with a bad lane", events_checked,
                 merged_stubs, bad_seen);
        $display("  %0d frames checked: %0d reset, %0d late, %0d sync_err; %0d started",
                 frames_checked, frames_reset, frames_late, frames_sync, frames_started);
        $display("  counted: %0d sync errors, %0d reset frames, %0d late frames", sync_errors,
                 reset_frames, late_frames);
        check(events_checked > 200, "layer events checked");
        check(frames_checked > 25, "output frames checked");
        check(frame_timing_errors == 0 && frames_started > 30, "every frame starts LATENCY cycles after its boundary");
        check(frames_reset >= 2 && reset_frames == frames_reset, "reset frames sent and counted");
        check(frames_late == 1 && late_frames == 1, "late frame sent and counted");
        check(frames_sync >= 3 && sync_errors >= 3, "sync errors marked and counted");
        repeat (4) @(posedge clk_right);
        check(from_gray(sync_error_gray) == counted_sync && from_gray(reset_frame_gray) == counted_reset
              && from_gray(late_frame_gray) == counted_late, "Gray counters follow the status pulses");
        check(errors == 0, "no stream, flag or frame errors");

        $display("%0d passed, %0d failed", passed, failed);
        $finish_and_return(failed != 0);
    end

    // progress
    initial begin
        #(start_time);
        forever begin
            #(10 * PERIOD_PS);
            $display("  .. period %0d: phased %b, lanes aligned %h, %0d layer events, %0d frames, %0d errors",
                     period_now(0), phased, {sync_aligned, lane_aligned}, events_checked,
                     frames_checked, errors);
        end
    end

    initial begin
`ifdef LINK_FULL_SCAN
        #2000000000;
`else
        #900000000;
`endif
        $display("link_tb: time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish_and_return(1);
    end
endmodule
