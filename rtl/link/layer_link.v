// Stub link of one layer: two lanes, merge and FIFO to the core
`default_nettype none

// LAYER only names the instance; the layer's lanes come in on lane_pad.
/* verilator lint_off UNUSEDPARAM */
module layer_link #(
    parameter LAYER = 0,
    parameter TICK_LAG = 0
) (
/* verilator lint_on UNUSEDPARAM */
    input  wire        clk_edge,
    input  wire        clk_link,
    input  wire        rst_link,
    input  wire [1:0]  lane_pad,
    input  wire        tick,
    input  wire [15:0] tick_event,
    input  wire        phased,
    input  wire [5:0]  cfg_skew_window,
    input  wire [8:0]  scan_shared,
    input  wire [7:0]  scan_control,
    output wire [13:0] scan_status,
    input  wire        clk_core,
    input  wire        rst_core,
    output wire        layer_empty,
    input  wire        layer_read,
    output wire [32:0] layer_data,
    output wire [1:0]  lane_aligned,
    output wire [13:0] lane_taps,
    output wire [1:0]  lane_retrain,
    output wire        event_done,
    output wire [15:0] done_event,
    output wire [1:0]  lane_bad
);
    // lanes
    wire [1:0]  header_valid, stub_write, frame_done, frame_bad, stub_full;
    wire [3:0]  header_tag, frame_tag;
    wire [65:0] stub_word;
    wire [15:0] window_event;
    wire [1:0]  deadline_tag;
    wire        tick_seen, window_open, deadline;

    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : lanes
            wire [3:0] lane_bits;

            // the delay only ever moves up; LOADN returns it to tap 0
            lane_phy phy (
                .pad(lane_pad[lane]),
                .clk_edge(clk_edge),
                .clk_link(clk_link),
                .rst_link(rst_link),
                .delay_load_n(scan_control[4 * lane]),
                .delay_move(scan_control[4 * lane + 1]),
                .delay_direction(1'b0),
                .delay_limit(scan_status[7 * lane + 6]),
                .bits(lane_bits)
            );

            lane_receiver receiver (
                .clk(clk_link),
                .rst(rst_link),
                .bits(lane_bits),
                .scan_shared(scan_shared),
                .scan_control(scan_control[4 * lane +: 4]),
                .scan_status(scan_status[7 * lane +: 6]),
                .accept(tick_seen),
                .window_open(window_open),
                .window_event(window_event),
                .deadline(deadline),
                .deadline_tag(deadline_tag),
                .flush(!tick_seen),
                .aligned(lane_aligned[lane]),
                .tap(lane_taps[7 * lane + 6 -: 7]),
                .retrain(lane_retrain[lane]),
                .header_valid(header_valid[lane]),
                .header_tag(header_tag[2 * lane +: 2]),
                .stub_write(stub_write[lane]),
                .stub_word(stub_word[33 * lane +: 33]),
                .stub_full(stub_full[lane]),
                .frame_done(frame_done[lane]),
                .done_tag(frame_tag[2 * lane +: 2]),
                .frame_bad(frame_bad[lane])
            );
        end
    endgenerate

    layer_merge #(
        .TICK_LAG(TICK_LAG)
    ) merge (
        .clk_link(clk_link),
        .rst_link(rst_link),
        .tick(tick),
        .tick_event(tick_event),
        .phased(phased),
        .cfg_skew_window(cfg_skew_window),
        .tick_seen(tick_seen),
        .window_open(window_open),
        .window_event(window_event),
        .deadline(deadline),
        .deadline_tag(deadline_tag),
        .header_valid(header_valid),
        .header_tag(header_tag),
        .stub_write(stub_write),
        .stub_word(stub_word),
        .stub_full(stub_full),
        .frame_done(frame_done),
        .frame_tag(frame_tag),
        .frame_bad(frame_bad),
        .clk_core(clk_core),
        .rst_core(rst_core),
        .layer_empty(layer_empty),
        .layer_read(layer_read),
        .layer_data(layer_data),
        .event_done(event_done),
        .done_event(done_event),
        .lane_bad(lane_bad)
    );
endmodule
