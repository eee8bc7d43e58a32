// Pattern match engine
`default_nettype none

module match_engine #(
    parameter [3:0] ENGINE = 4'd0,
    parameter INIT_FILE = ""
) (
    input  wire         clk,

    input  wire         cmd_load,
    input  wire         cmd_slot,
    input  wire [8:0]   cmd_address,
    input  wire [95:0]  load_data,

    input  wire [1:0]   write_lane,
    input  wire [8:0]   write_address,
    input  wire [53:0]  write_data,

    input  wire [1:0]   pull_lane,

    output reg  [1:0]   fired,
    output wire [59:0]  road
);

    // Register the load strobe near the engine. The strobe and write address
    // are kept once per lane because each copy drives 24 RAM write ports, and
    // the keep attribute stops Yosys from merging them with other engines'.
    // The load word and the bank write come straight from the group's
    // registers. The read address goes to the EBR straight from the group's
    // register too, which leaves a cycle for the lookup below.
    reg        load_lane0, load_lane1;
    reg [3:0]  load_address_lane0, load_address_lane1;

    (* keep *)
    always @(posedge clk) begin
        load_lane0 <= cmd_load;
        load_address_lane0 <= cmd_address[3:0];
    end

    (* keep *)
    always @(posedge clk) begin
        load_lane1 <= cmd_load;
        load_address_lane1 <= cmd_address[3:0];
    end

    // Pattern RAM, {lane 1, lane 0} per address, read in two cycles
    wire [107:0] word1;
    reg  [107:0] word2, word3;
    reg          slot1, slot2, slot3, slot4;

    match_bank_ram #(
        .ENGINE(ENGINE),
        .INIT_FILE(INIT_FILE)
    ) bank (
        .clk(clk),
        .write_lane(write_lane),
        .write_address(write_address),
        .write_data(write_data),
        .read_address(cmd_address),
        .read_data(word1)
    );

    always @(posedge clk) begin
        slot1 <= cmd_slot;
        slot2 <= slot1;
        slot3 <= slot2;
        slot4 <= slot3;
        word2 <= word1;
        word3 <= word2;
    end

    // Look up both codes of each layer field. Each copy is read at g[5:2],
    // the pair g, g ^ 1 of every quarter is taken by g[1], and the quarter
    // g[7:6] is chosen a cycle later.
    reg [95:0] half;
    reg [23:0] pair;
    genvar i;

    generate
        for (i = 0; i < 12; i = i + 1) begin : lookup
            wire [5:1]  code = word1[9 * i + 1 +: 5];
            wire [7:6]  quarter = word2[9 * i + 6 +: 2];
            wire [15:0] row;
            wire [7:0]  pairs = {row[12 + 2 * code[1] +: 2], row[8 + 2 * code[1] +: 2],
                                 row[4 + 2 * code[1] +: 2], row[2 * code[1] +: 2]};

            match_lutram copy (
                .clk(clk),
                .write(i < 6 ? load_lane0 : load_lane1),
                .write_address(i < 6 ? load_address_lane0 : load_address_lane1),
                .write_data(load_data[16 * (i % 6) +: 16]),
                .read_address(code[5:2]),
                .read_data(row)
            );

            always @(posedge clk) begin
                half[8 * i +: 8] <= pairs;
                pair[2 * i +: 2] <= half[8 * i + 2 * quarter +: 2];
            end
        end
    endgenerate

    // Match mask and 5-of-6 majority
    reg [11:0] match;
    integer k;

    always @* begin
        for (k = 0; k < 12; k = k + 1)
            match[k] = word3[9 * k] ? pair[2 * k + 1] | (word3[9 * k + 8] & pair[2 * k])
                                    : pair[2 * k] | (word3[9 * k + 8] & pair[2 * k + 1]);
    end

    wire [1:0] majority;
    genvar lane;

    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : vote
            wire [2:0] low = match[6 * lane +: 3];
            wire [2:0] high = match[6 * lane + 3 +: 3];
            wire       low_all, low_two, high_all, high_two;

`ifdef SYNTHESIS
            // Instantiate the 5-of-6 vote as LUT4 cells, two levels after the
            // match, because abc chains it three deep. Five of six match when
            // one half matches fully and the other at least twice.
            LUT4 #(.INIT(16'h8080)) all0 (.A(low[0]), .B(low[1]), .C(low[2]), .D(1'b0), .Z(low_all));
            LUT4 #(.INIT(16'hE8E8)) two0 (.A(low[0]), .B(low[1]), .C(low[2]), .D(1'b0), .Z(low_two));
            LUT4 #(.INIT(16'h8080)) all1 (.A(high[0]), .B(high[1]), .C(high[2]), .D(1'b0), .Z(high_all));
            LUT4 #(.INIT(16'hE8E8)) two1 (.A(high[0]), .B(high[1]), .C(high[2]), .D(1'b0), .Z(high_two));
            LUT4 #(.INIT(16'hF888)) five (.A(low_all), .B(high_two), .C(low_two), .D(high_all), .Z(majority[lane]));
`else
            assign low_all = &low;
            assign low_two = low[0] && low[1] || low[0] && low[2] || low[1] && low[2];
            assign high_all = &high;
            assign high_two = high[0] && high[1] || high[0] && high[2] || high[1] && high[2];
            assign majority[lane] = low_all && high_two || low_two && high_all;
`endif
        end
    endgenerate

    always @(posedge clk)
        fired <= majority;

    // Latch the words of a readout slot
    reg [107:0] latch_word;
    reg [11:0]  latch_mask;

    always @(posedge clk)
        if (slot4) begin
            latch_word <= word3;
            latch_mask <= match;
        end

    // Drive the road bus when pulled. The group registers it. The keep
    // attribute stops synthesis from folding this select into the group's
    // merge, which made a deeper tree across the engines.
    (* keep *) wire [59:0] lane_road = pull_lane[0] ? {latch_mask[5:0], latch_word[53:0]}
                                     : pull_lane[1] ? {latch_mask[11:6], latch_word[107:54]}
                                     : 60'd0;

    assign road = lane_road;

endmodule

`default_nettype wire
