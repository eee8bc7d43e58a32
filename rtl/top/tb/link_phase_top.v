// Clock tree test design
`default_nettype none

module link_phase_top (
    input  wire        ref_clk,
    input  wire        osc_clk,
    input  wire [11:0] stub_lane,
    input  wire        sync_lane,
    output wire [1:0]  track_lane,
    output wire [1:0]  status
);
    wire clk_host;
    wire rst_host;
    wire clk_sdram;
    wire clk_sdram_pin;
    wire rst_sdram;
    wire clk_core;
    wire rst_core;
    wire eclk_left;
    wire clk_link_left;
    wire rst_link_left;
    wire eclk_right;
    wire clk_link_right;
    wire rst_link_right;
    wire core_locked;
    wire link_locked;
    wire reference_present;

    clock_reset clocks (
        .ref_clk            (ref_clk),
        .osc_clk            (osc_clk),
        .clk_host           (clk_host),
        .rst_host           (rst_host),
        .clk_sdram          (clk_sdram),
        .clk_sdram_pin      (clk_sdram_pin),
        .rst_sdram          (rst_sdram),
        .clk_core           (clk_core),
        .rst_core           (rst_core),
        .eclk_left          (eclk_left),
        .clk_link_left      (clk_link_left),
        .rst_link_left      (rst_link_left),
        .eclk_right         (eclk_right),
        .clk_link_right     (clk_link_right),
        .rst_link_right     (rst_link_right),
        .core_reset_request (1'b0),
        .link_reset_request (1'b0),
        .core_locked        (core_locked),
        .link_locked        (link_locked),
        .reference_present  (reference_present)
    );

    // one lane receiver per side
    wire [3:0] left_bits;
    wire [3:0] right_bits;

    lane_phy left_lane (
        .pad             (stub_lane[0]),
        .clk_edge        (eclk_left),
        .clk_link        (clk_link_left),
        .rst_link        (rst_link_left),
        .delay_load_n    (1'b1),
        .delay_move      (1'b0),
        .delay_direction (1'b0),
        .delay_limit     (),
        .bits            (left_bits)
    );

    lane_phy right_lane (
        .pad             (stub_lane[6]),
        .clk_edge        (eclk_right),
        .clk_link        (clk_link_right),
        .rst_link        (rst_link_right),
        .delay_load_n    (1'b1),
        .delay_move      (1'b0),
        .delay_direction (1'b0),
        .delay_limit     (),
        .bits            (right_bits)
    );

    // shift registers on every clock, so each one has register-to-register paths
    reg [15:0] left_shift;
    reg [15:0] right_shift;
    reg [15:0] core_shift;
    reg [15:0] host_shift;

    always @(posedge clk_link_left)
        left_shift <= {left_shift[11:0], left_bits};

    always @(posedge clk_link_right)
        right_shift <= {right_shift[11:0], right_bits};

    always @(posedge clk_core)
        core_shift <= {core_shift[14:0], left_shift[15] ^ right_shift[15]};

    always @(posedge clk_host)
        host_shift <= {host_shift[14:0], core_shift[15] ^ core_locked ^ link_locked};

    // track lanes, serialized on the right edge clock
    ODDRX2F track_serializer[1:0] (
        .SCLK (clk_link_right),
        .ECLK (eclk_right),
        .RST  (rst_link_right),
        .D0   (right_shift[1:0]),
        .D1   (right_shift[3:2]),
        .D2   (right_shift[5:4]),
        .D3   (right_shift[7:6]),
        .Q    (track_lane)
    );

    assign status = {host_shift[15], reference_present};
endmodule
