// Group of four match engines
`default_nettype none

module match_group #(
    parameter GROUP = 0,
    parameter INIT_PREFIX = "data/bank_e"
) (
    input  wire         clk,

    input  wire         cmd_load,
    input  wire         cmd_slot,
    input  wire [8:0]   cmd_address,
    input  wire [95:0]  load_data,

    input  wire         bank_write,
    input  wire [13:0]  bank_address,
    input  wire [53:0]  bank_data,

    input  wire [7:0]   pull_lanes,

    output reg  [7:0]   fired,
    output reg          fired_any,
    output reg  [3:0]   fired_count,
    output reg  [59:0]  road
);

    // Stage the broadcast once per group. The load word and the bank write
    // go from these registers straight to the engines' RAMs. The keep
    // attribute stops the four groups' copies, which share their inputs,
    // from being merged.
    reg        group_load, group_slot;
    reg [8:0]  group_address;
    reg [95:0] group_data;
    reg [7:0]  group_bank_write;
    reg [8:0]  group_bank_address;
    reg [53:0] group_bank_data;
    reg [7:0]  group_pull_lanes;
    localparam [4:0] FIRST_LANE = 8 * GROUP;
    integer    lane;

    (* keep *)
    always @(posedge clk) begin
        group_load <= cmd_load;
        group_slot <= cmd_slot;
        group_address <= cmd_address;
        group_data <= load_data;
        for (lane = 0; lane < 8; lane = lane + 1)
            group_bank_write[lane] <= bank_write && bank_address[4:0] == FIRST_LANE + lane[4:0];
        group_bank_address <= bank_address[13:5];
        group_bank_data <= bank_data;
        group_pull_lanes <= pull_lanes;
    end

    // Engines
    wire [7:0]   engine_fired;
    wire [239:0] engine_road;
    genvar i;

    generate
        for (i = 0; i < 4; i = i + 1) begin : engine
            localparam NUMBER = 4 * GROUP + i;
            localparam [7:0] TENS = 48 + NUMBER / 10;
            localparam [7:0] UNITS = 48 + NUMBER % 10;

            match_engine #(
                .ENGINE(NUMBER[3:0]),
                .INIT_FILE({INIT_PREFIX, TENS, UNITS, ".hex"})
            ) unit (
                .clk(clk),
                .cmd_load(group_load),
                .cmd_slot(group_slot),
                .cmd_address(group_address),
                .load_data(group_data),
                .write_lane(group_bank_write[2 * i +: 2]),
                .write_address(group_bank_address),
                .write_data(group_bank_data),
                .pull_lane(group_pull_lanes[2 * i +: 2]),
                .fired(engine_fired[2 * i +: 2]),
                .road(engine_road[60 * i +: 60])
            );
        end
    endgenerate

    // Gather fired bits and merge the road bus. At most one lane is pulled
    // in a cycle, so the engines' road words are ORed.
    integer k;
    reg [3:0] count;

    always @* begin
        count = 4'd0;
        for (k = 0; k < 8; k = k + 1)
            count = count + {3'd0, engine_fired[k]};
    end

    always @(posedge clk) begin
        fired <= engine_fired;
        fired_any <= engine_fired != 8'd0;
        fired_count <= count;
        road <= engine_road[59:0] | engine_road[119:60] | engine_road[179:120] | engine_road[239:180];
    end

endmodule

`default_nettype wire
