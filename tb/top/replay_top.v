// Frame replay stand-in for the testbench self-test
`timescale 1ps/1fs
`default_nettype none

// Replays expected.txt at the slots that the specification gives, so that the
// top-level testbench can be checked on its own. Planted faults (+replay_fault)
// must each make the testbench fail.
module l1tf_top (
    input  wire        ref_clk,
    input  wire        osc_clk,
    input  wire [11:0] stub_lane,
    input  wire        sync_lane,
    output wire [1:0]  track_lane,
    input  wire        rgmii_rx_clk,
    input  wire [3:0]  rgmii_rxd,
    input  wire        rgmii_rx_ctl,
    output wire        rgmii_tx_clk,
    output wire [3:0]  rgmii_txd,
    output wire        rgmii_tx_ctl,
    output wire        phy_mdc,
    inout  wire        phy_mdio,
    output wire        sdram_clk,
    output wire [11:0] sdram_a,
    output wire [1:0]  sdram_ba,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire        sdram_dqm,
    inout  wire [31:0] sdram_dq,
    output wire        flash_cs_n,
    inout  wire [3:0]  flash_dq,
    output wire        phy_reset_n,
    output wire        programn_n,
    output wire [1:0]  status
);
    `include "line_code.vh"

    assign {rgmii_tx_clk, rgmii_txd, rgmii_tx_ctl, phy_mdc} = 7'd0;
    assign {sdram_clk, sdram_a, sdram_ba, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm} = 19'd0;
    assign {flash_cs_n, phy_reset_n, programn_n, status} = 5'd0;

    reg  rst_link_right = 1'b0;
    wire rst_core;
    wire rst_host = 1'b0;
    integer fault;
    initial begin
        if (!$value$plusargs("replay_fault=%d", fault))
            fault = 0;
        #1;
        if (fault == 8)
            registers.store[16] = 32'h0FFF;
        if (fault == 9)
            registers.store[48 + 5] = 1;
    end

    // host clock and register file
    reg clk_host = 1'b0;
    always #4000 clk_host = ~clk_host;

    wire [11:0] latency;
    register_file registers (.clk_host(clk_host), .rst_host(rst_host), .bus_valid(1'b0), .bus_write(1'b0),
                             .bus_address(24'd0), .bus_write_data(32'd0), .latency(latency),
                             .core_reset(rst_core), .ignore_reset(fault == 10));

    // expected frames
    reg [8*200-1:0] case_dir;
    reg [63:0]      word [0:50*4096-1];
    reg [15:0]      frame_event [0:4095];
    integer         frame_first [0:4095], frame_words [0:4095], frames;
    reg [8*1200-1:0] text;
    integer         file, code, number, count, total, k, m;
    reg [63:0]      value;

    initial begin
        frames = 0;
        total = 0;
        if ($value$plusargs("replay_case=%s", case_dir) || $value$plusargs("case=%s", case_dir)) begin
            file = $fopen({case_dir, "/expected.txt"}, "r");
            while (file != 0 && !$feof(file)) begin
                code = $fscanf(file, "frame %d words %d\n", number, count);
                if (code == 2) begin
                    frame_event[frames] = number;
                    frame_first[frames] = total;
                    frame_words[frames] = count;
                    for (k = 0; k < count; k = k + 1) begin
                        code = $fscanf(file, "%h\n", value);
                        word[total] = value;
                        total = total + 1;
                    end
                    frames = frames + 1;
                end else begin
                    code = $fgets(text, file);
                end
            end
        end
    end

    // boundaries from the sync lane
    wire [8:0]  sync_character;
    wire        sync_strobe;
    wire [63:0] sync_time;
    wire        unused_error, unused_disparity, unused_aligned;
    wire [31:0] unused_losses, unused_realignments;

    tb_serial_rx sync_receiver (
        .serial(sync_lane), .character(sync_character), .strobe(sync_strobe), .code_error(unused_error),
        .disparity_error(unused_disparity), .start_time(sync_time), .aligned(unused_aligned),
        .losses(unused_losses), .realignments(unused_realignments));

    // output lanes on a 20 ns character grid
    localparam integer GRID_SKEW = 700;
    reg  [8:0]  out_character [0:1];
    wire [31:0] out_count [0:1];
    // Several frames are pending at once because LATENCY exceeds the period, so frames
    // rotate through eight slots, enough for the largest LATENCY.
    localparam SLOTS = 8;
    reg  [8:0]  lane_stream [0:2*SLOTS-1][0:255];
    reg  [63:0] count_header [0:SLOTS-1];
    reg         count_skip [0:SLOTS-1];
    integer     frame_start [0:SLOTS-1], frame_length [0:2*SLOTS-1], slot;

    tb_serial_tx #(.SKEW(GRID_SKEW)) lane0 (.character(out_character[0]), .mute(1'b0), .slip(1'b0),
        .corrupt(1'b0), .serial(track_lane[0]), .count(out_count[0]));
    tb_serial_tx #(.SKEW(GRID_SKEW)) lane1 (.character(out_character[1]), .mute(1'b0), .slip(1'b0),
        .corrupt(1'b0), .serial(track_lane[1]), .count(out_count[1]));

    initial begin
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            frame_start[slot] = -1000;
            count_skip[slot] = 1'b1;
        end
        slot = 0;
        out_character[0] = 9'h1BC;
        out_character[1] = 9'h1BC;
    end

    function [8:0] stream;
        input integer lane;
        input integer index;
        begin
            stream = 9'h1BC;
            for (m = 0; m < SLOTS; m = m + 1)
                if (index >= frame_start[m] && index < frame_start[m] + frame_length[2 * m + lane])
                    stream = lane_stream[2 * m + lane][index - frame_start[m]];
            if (fault == 3 && lane == 1 && index == frame_start[1] + 40)
                stream = 9'h055;
        end
    endfunction

    always @(out_count[0]) out_character[0] = stream(0, out_count[0]);

    // count a frame in the register map when its first character goes out
    integer    c, d;
    always @(out_count[0])
        for (c = 0; c < SLOTS; c = c + 1)
            if (out_count[0] == frame_start[c] && !count_skip[c]) begin
                registers.store[17] = registers.store[17] + 1;
                registers.store[18] = registers.store[18] + count_header[c][39];
                registers.store[19] = registers.store[19] + count_header[c][40];
                registers.store[20] = registers.store[20] + count_header[c][41];
                registers.store[21] = registers.store[21] + count_header[c][36];
                registers.store[22] = registers.store[22] + count_header[c][38];
                registers.store[23] = registers.store[23] + count_header[c][37];
                for (d = 0; d < 12; d = d + 1)
                    registers.store[32 + d] = registers.store[32 + d] + count_header[c][24 + d];
            end
    always @(out_count[1]) out_character[1] = stream(1, out_count[1]);

    // Boundaries from the sync lane: the first one phases a period counter, later ones are only
    // compared with it, as the specification has it.
    reg  [63:0] candidate_time, phase_time, seen_time;
    reg  [15:0] candidate_event, phase_event, seen_event;
    reg         phased = 1'b0;
    integer     after_boundary = 0;

    always @(posedge sync_strobe) begin
        if (sync_character == 9'h13C) begin
            candidate_time = sync_time;
            after_boundary = 1;
        end else if (after_boundary == 1) begin
            candidate_event[15:8] = sync_character[7:0];
            after_boundary = 2;
        end else if (after_boundary == 2) begin
            candidate_event[7:0] = sync_character[7:0];
            after_boundary = 0;
            if (!phased) begin
                phase_time = candidate_time;
                phase_event = candidate_event;
                phased = 1'b1;
            end
            seen_time = candidate_time;
            seen_event = candidate_event;
        end
    end

    reg  [15:0] previous_event, current_event, buffer_event;
    reg  [63:0] frame_buffer [0:49];
    integer     f, i, b, words, frames_sent = 0;
    reg  [63:0] frame_word, due, crc;

    // alignment losses of the sync lane once phased
    always @(unused_losses)
        if (phased)
            registers.store[48 + 12] = registers.store[48 + 12] + 1;

    // flags per event, indexed by the low bits of the event number
    reg         sync_flag [0:15];
    reg         reset_flag [0:15];
    integer     tick, e;
    reg  [63:0] tick_time;
    initial
        for (e = 0; e < 16; e = e + 1) begin
            sync_flag[e] = 1'b0;
            reset_flag[e] = 1'b0;
        end

    // at each counter boundary check the sync lane, then place the frame of the event that ended
    initial begin
        wait (phased);
        tick = 0;
        forever begin
            tick_time = phase_time + tick * 64'd5000000;
            if (tick_time + 200000 > $time)
                #(tick_time + 200000 - $time);
            current_event = phase_event + tick;
            sync_flag[current_event[3:0]] = fault != 11 && !(seen_event == current_event &&
                                              seen_time + 1000 >= tick_time && seen_time <= tick_time + 1000);
            reset_flag[current_event[3:0]] = rst_core || reset_flag[current_event[3:0]] && fault == 12;
            if (tick > 0) begin
                previous_event = current_event - 1;
                place_frame;
            end
            tick = tick + 1;
        end
    end

    // A core reset turns every frame not yet started into an empty frame with the reset flag, and
    // flags the event whose input it meets.
    integer pending;
    always @(posedge rst_core) begin
        reset_flag[current_event[3:0]] = 1'b1;
        for (pending = 0; pending < SLOTS; pending = pending + 1)
            if (frame_start[pending] > out_count[0] + 1) begin
                buffer_event = {lane_stream[2 * pending][1][7:0], lane_stream[2 * pending][2][7:0]};
                frame_buffer[0] = {buffer_event, 48'h0040_0000_0000};
                load_slot(pending, 2, 1'b1);
            end
    end
    always @(negedge rst_core) begin
        reset_flag[current_event[3:0]] = 1'b1;
        if (fault == 12)
            reset_flag[current_event[3:0] + 4'd1] = 1'b1;
    end


    // put a frame from frame_buffer into a slot; a new trailer is made when asked
    task load_slot;
        input integer target;
        input integer count;
        input         new_trailer;
        begin
            if (new_trailer) begin
                crc = 64'hFFFF_FFFF;
                for (i = 0; i < count - 1; i = i + 1)
                    for (b = 7; b >= 0; b = b - 1)
                        crc[31:0] = tb_crc32(crc[31:0], frame_buffer[i][8 * b +: 8]);
                frame_buffer[count - 1] = {frame_buffer[0][63:48], count[15:0], crc[31:0]};
            end
            frame_length[2 * target] = 1;
            frame_length[2 * target + 1] = 1;
            lane_stream[2 * target][0] = 9'h1FB;
            lane_stream[2 * target + 1][0] = 9'h1FB;
            for (i = 0; i < count; i = i + 1)
                for (b = 7; b >= 0; b = b - 1) begin
                    lane_stream[2 * target + i % 2][frame_length[2 * target + i % 2]] = {1'b0, frame_buffer[i][8 * b +: 8]};
                    frame_length[2 * target + i % 2] = frame_length[2 * target + i % 2] + 1;
                end
            count_header[target] = frame_buffer[0];
        end
    endtask

    task place_frame;
        begin
            f = -1;
            for (i = 0; i < frames && f < 0; i = i + 1)
                if (frame_event[i] == previous_event)
                    f = i;
            frames_sent = frames_sent + 1;
            if (!(fault == 6 && frames_sent == 2)) begin
                words = f < 0 ? 2 : frame_words[f];
                for (i = 0; i < words; i = i + 1)
                    frame_buffer[i] = f >= 0 ? word[frame_first[f] + i] : 64'd0;
                if (f < 0)
                    frame_buffer[0] = {previous_event, 48'h0000_0FFF_0000};
                if (fault == 1 && frames_sent == 2)
                    frame_buffer[1][17] = ~frame_buffer[1][17];
                if (fault == 4 && frames_sent == 2)
                    frame_buffer[words - 1][0] = ~frame_buffer[words - 1][0];
                if (fault == 13 && frames_sent == 1)
                    frame_buffer[0][36] = 1'b1;
                if (reset_flag[previous_event[3:0]]) begin
                    frame_buffer[0] = {previous_event, 8'd0, 2'b01, sync_flag[previous_event[3:0]], 37'd0};
                    words = 2;
                end else if (sync_flag[previous_event[3:0]]) begin
                    frame_buffer[0][37] = 1'b1;
                end
                load_slot(slot, words, f < 0 || fault == 13 || reset_flag[previous_event[3:0]] ||
                                       sync_flag[previous_event[3:0]]);
                due = tick_time + latency * 8000 + (fault == 2 && frames_sent >= 3 ? 20000 : fault == 5 ? 40000 : 0);
                frame_start[slot] = (due - GRID_SKEW + 10000) / 20000;
                count_skip[slot] = fault == 7 && frames_sent == 2;
                slot = (slot + 1) % SLOTS;
            end
        end
    endtask
endmodule

// register file stand-in with the base register map
module register_file (
    input  wire        clk_host,
    input  wire        rst_host,
    input  wire        bus_valid,
    input  wire        bus_write,
    input  wire [23:0] bus_address,
    input  wire [31:0] bus_write_data,
    output reg         bus_ready,
    output reg  [31:0] bus_read_data,
    output reg  [1:0]  bus_status,
    output wire [11:0] latency,
    output reg         core_reset,
    input  wire        ignore_reset
);
    reg [31:0] store [0:127];
    integer k, reset_count;
    initial begin
        for (k = 0; k < 128; k = k + 1)
            store[k] = k >= 64 && k <= 76 ? 32'h100 : 0;
        store[16] = 32'h1FFF;
        store[0] = 32'h4C31_5446;
        store[3] = 32'hF;
        store[4] = 813;
        store[5] = 2048;
        store[6] = 1536;
        store[7] = 3;
        store[8] = 16;
        bus_ready = 1'b0;
        bus_read_data = 0;
        bus_status = 0;
        core_reset = 1'b0;
        reset_count = 0;
    end

    // CORE_RESET holds the core in reset for 16 host cycles
    always @(posedge clk_host) begin
        if (reset_count > 0) begin
            reset_count <= reset_count - 1;
            core_reset <= reset_count > 1;
        end
        if (bus_valid && !bus_ready && bus_write && bus_address == 24'h8 && bus_write_data[3] && !ignore_reset) begin
            reset_count <= 16;
            core_reset <= 1'b1;
        end
    end
    assign latency = store[4][11:0];

    always @(posedge clk_host) begin
        bus_ready <= 1'b0;
        if (bus_valid && !bus_ready) begin
            bus_ready <= 1'b1;
            // base map and the write-only memory windows
            bus_status <= bus_address < 24'h134 || bus_write && bus_address >= 24'h100000 && bus_address < 24'h300000
                          ? 2'd0 : 2'd3;
            bus_read_data <= store[bus_address[8:2]];
            if (bus_write && bus_address < 24'h134 && bus_address[8:2] != 0 && bus_address[8:2] != 3)
                store[bus_address[8:2]] <= bus_write_data;
        end
    end
endmodule
