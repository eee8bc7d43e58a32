// Track-finding core
`default_nettype none

module track_core #(
    parameter BANK_PREFIX = "data/bank_e",
    parameter CONST_FILE  = "data/constants.hex"
) (
    input  wire           clk,
    input  wire           rst,

    // layer FIFOs
    input  wire [5:0]     layer_empty,
    output wire [5:0]     layer_read,
    input  wire [6*33-1:0] layer_data,

    // configuration and memories
    input  wire [19:0]    cfg_chi2_cut_6,
    input  wire [19:0]    cfg_chi2_cut_5,
    input  wire [2:0]     cfg_dup_share,
    input  wire           bank_write,
    input  wire [13:0]    bank_address,
    input  wire [53:0]    bank_data,
    input  wire           const_write,
    input  wire [13:0]    const_address,
    input  wire [17:0]    const_data,

    // results to the track link
    output wire           result_write,
    output wire [63:0]    result_data,
    output wire           result_last
);

    // one reset copy per unit, to keep the reset net short
    wire rst_stubs, rst_match, rst_fit;

    reset_copy stubs_reset (.clk (clk), .rst_in (rst), .rst (rst_stubs));
    reset_copy match_reset (.clk (clk), .rst_in (rst), .rst (rst_match));
    reset_copy fit_reset   (.clk (clk), .rst_in (rst), .rst (rst_fit));

    // stub path to match unit
    wire [5:0]  hit_valid;
    wire [47:0] hit_gray;
    wire        close_valid;
    wire [15:0] close_event;
    wire [11:0] close_bad;
    wire [1:0]  close_buffer;

    // match unit to stub path
    wire        road_valid;
    wire [79:0] road_data;
    wire        road_end;
    wire [15:0] road_event;
    wire [11:0] road_bad;
    wire [1:0]  road_buffer;
    wire [6:0]  road_kept;
    wire        road_overflow;

    // stub path to fit unit
    wire         comb_valid;
    wire [194:0] comb_data;
    wire         comb_end;
    wire [15:0]  comb_event;
    wire [11:0]  comb_bad;
    wire [6:0]   comb_roads;
    wire         comb_road_overflow;
    wire [8:0]   comb_count;
    wire         comb_overflow;

    // Put one end word ahead of each layer's words after a core reset, for the stub path to
    // drop in place of a real one. The link writes only whole events after a core reset, so
    // its first end word must be kept, or the first event after power-up is lost.
    wire [5:0]      intake_empty, intake_read;
    wire [6*33-1:0] intake_data;
    reg  [5:0]      filler;

    always @(posedge clk)
        if (rst_stubs)
            filler <= 6'b111111;
        else
            filler <= filler & ~intake_read;

    genvar layer;
    generate
        for (layer = 0; layer < 6; layer = layer + 1) begin : intake
            assign intake_empty[layer] = layer_empty[layer] && !filler[layer];
            assign intake_data[33 * layer +: 33] = filler[layer] ? {1'b1, 16'd0, 14'd0, 2'b11}
                                                                 : layer_data[33 * layer +: 33];
            assign layer_read[layer] = intake_read[layer] && !filler[layer];
        end
    endgenerate

    stub_path stubs (
        .clk                (clk),
        .rst                (rst_stubs),
        .layer_empty        (intake_empty),
        .layer_read         (intake_read),
        .layer_data         (intake_data),
        .hit_valid          (hit_valid),
        .hit_gray           (hit_gray),
        .close_valid        (close_valid),
        .close_event        (close_event),
        .close_bad          (close_bad),
        .close_buffer       (close_buffer),
        .road_valid         (road_valid),
        .road_data          (road_data),
        .road_end           (road_end),
        .road_event         (road_event),
        .road_bad           (road_bad),
        .road_buffer        (road_buffer),
        .road_kept          (road_kept),
        .road_overflow      (road_overflow),
        .comb_valid         (comb_valid),
        .comb_data          (comb_data),
        .comb_end           (comb_end),
        .comb_event         (comb_event),
        .comb_bad           (comb_bad),
        .comb_roads         (comb_roads),
        .comb_road_overflow (comb_road_overflow),
        .comb_count         (comb_count),
        .comb_overflow      (comb_overflow)
    );

    match_unit #(
        .INIT_PREFIX (BANK_PREFIX)
    ) match (
        .clk           (clk),
        .rst           (rst_match),
        .hit_valid     (hit_valid),
        .hit_gray      (hit_gray),
        .close_valid   (close_valid),
        .close_event   (close_event),
        .close_bad     (close_bad),
        .close_buffer  (close_buffer),
        .road_valid    (road_valid),
        .road_data     (road_data),
        .road_end      (road_end),
        .road_event    (road_event),
        .road_bad      (road_bad),
        .road_buffer   (road_buffer),
        .road_kept     (road_kept),
        .road_overflow (road_overflow),
        .bank_write    (bank_write),
        .bank_address  (bank_address),
        .bank_data     (bank_data)
    );

    fit_unit #(
        .INIT_FILE (CONST_FILE)
    ) fit (
        .clk                (clk),
        .rst                (rst_fit),
        .comb_valid         (comb_valid),
        .comb_data          (comb_data),
        .comb_end           (comb_end),
        .comb_event         (comb_event),
        .comb_bad           (comb_bad),
        .comb_roads         (comb_roads),
        .comb_road_overflow (comb_road_overflow),
        .comb_count         (comb_count),
        .comb_overflow      (comb_overflow),
        .result_write       (result_write),
        .result_data        (result_data),
        .result_last        (result_last),
        .const_write        (const_write),
        .const_address      (const_address),
        .const_data         (const_data),
        .cfg_chi2_cut_6     (cfg_chi2_cut_6),
        .cfg_chi2_cut_5     (cfg_chi2_cut_5),
        .cfg_dup_share      (cfg_dup_share)
    );

endmodule
