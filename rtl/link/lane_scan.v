// Eye scan shared by the lanes of one side
`default_nettype none

module lane_scan #(
    parameter LANES = 6,
    parameter DWELL = 1024,
    parameter TAP_STEP = 2
) (
    input  wire               clk,
    input  wire               rst,
    input  wire [7*LANES-1:0] lane_status,
    output reg  [4*LANES-1:0] lane_control,
    output wire [8:0]         shared
);
    localparam TAP_LAST = 127;

    localparam IDLE = 3'd0, SCAN_LOAD = 3'd1, SCAN_DWELL = 3'd2, UPDATE = 3'd3, SCAN_MOVE = 3'd4,
               SET_READ = 3'd5, SET_LOAD = 3'd6, SET_MOVE = 3'd7;

    // unpack the lanes' status
    wire [LANES-1:0]   request, good, limit;
    wire [4*LANES-1:0] phase;
    genvar g;
    generate
        for (g = 0; g < LANES; g = g + 1) begin : unpack
            assign request[g] = lane_status[7 * g];
            assign good[g] = lane_status[7 * g + 1];
            assign phase[4 * g +: 4] = lane_status[7 * g + 5 -: 4];
            assign limit[g] = lane_status[7 * g + 6];
        end
    endgenerate

    // interval pulse for the lanes' comma timeout
    reg [10:0] interval_count;
    reg        interval;
    always @(posedge clk) begin
        interval_count <= rst ? 11'd0 : interval_count + 11'd1;
        interval <= !rst && interval_count == 11'd2047;
    end

    reg        measure;
    reg [6:0]  tap;
    assign shared = {interval, measure, tap};

    // records per lane: run phase, run start, run length, best start, best length
    reg  [31:0] records [0:7];
    reg  [2:0]  lane;
    wire [31:0] record = records[lane];
    reg  [31:0] held;
    reg         held_good, held_member;
    reg  [3:0]  held_phase;
    wire [6:0]  best_length = held[6:0];
    wire [6:0]  best_start = held[13:7];
    wire [6:0]  run_length = held[20:14];
    wire [6:0]  run_start = held[27:21];
    wire [3:0]  run_phase = held[31:28];

    // next record of the lane after a dwell
    reg [31:0] updated;
    always @* begin
        updated = held;
        if (held_good && run_length != 7'd0 && held_phase == run_phase) begin
            updated[20:14] = run_length + 7'd1;
            if (run_length >= best_length) begin
                updated[6:0] = run_length + 7'd1;
                updated[13:7] = run_start;
            end
        end else if (held_good) begin
            updated[20:14] = 7'd1;
            updated[27:21] = tap;
            updated[31:28] = held_phase;
            if (best_length == 7'd0) begin
                updated[6:0] = 7'd1;
                updated[13:7] = tap;
            end
        end else
            updated[20:14] = 7'd0;
    end

    reg [2:0]       state;
    reg [10:0]      timer;
    reg             second;
    reg [LANES-1:0] member, found;
    reg [6:0]       centre;
    wire            last_lane = lane == LANES - 1;
    wire [LANES-1:0] selected = {{(LANES - 1){1'b0}}, 1'b1} << lane;

    // clear every record while loading, write one lane's during the update
    wire        record_write = state == SCAN_LOAD || (state == UPDATE && second && held_member);
    wire [2:0]  record_address = state == SCAN_LOAD ? timer[2:0] : lane;
    always @(posedge clk)
        if (record_write)
            records[record_address] <= state == SCAN_LOAD ? 32'd0 : updated;

    reg [LANES-1:0] load_n, move, rehunt;
    integer p;
    always @* begin
        lane_control = {4 * LANES{1'b0}};
        for (p = 0; p < LANES; p = p + 1)
            lane_control[4 * p +: 4] = {found[p], rehunt[p], move[p], load_n[p]};
    end

    always @(posedge clk) begin
        load_n <= {LANES{1'b1}};
        move <= {LANES{1'b0}};
        rehunt <= {LANES{1'b0}};
        found <= {LANES{1'b0}};
        if (rst) begin
            state <= IDLE;
            timer <= 11'd0;
            tap <= 7'd0;
            lane <= 3'd0;
            second <= 1'b0;
            member <= {LANES{1'b0}};
            measure <= 1'b0;
        end else begin
            case (state)
                // A lane that found its eye still requests in the cycle of its
                // found pulse, so it is masked here.
                IDLE: begin
                    tap <= 7'd0;
                    timer <= 11'd0;
                    if (|(request & ~found)) begin
                        member <= request & ~found;
                        state <= SCAN_LOAD;
                    end
                end

                // Lanes out of reset a few cycles late still join the pass.
                SCAN_LOAD: begin
                    timer <= timer + 11'd1;
                    if (timer < 11'd4)
                        member <= member | request;
                    load_n <= ~(member | (timer < 11'd4 ? request : {LANES{1'b0}}));
                    if (timer == 11'd7) begin
                        load_n <= {LANES{1'b1}};
                        state <= SCAN_DWELL;
                        timer <= 11'd0;
                    end
                end

                // settle, then let the members count commas and errors
                SCAN_DWELL: begin
                    timer <= timer + 11'd1;
                    if (timer == 11'd7) begin
                        rehunt <= member;
                        measure <= 1'b1;
                    end
                    if (timer == DWELL + 8) begin
                        measure <= 1'b0;
                        state <= UPDATE;
                        lane <= 3'd0;
                        second <= 1'b0;
                    end
                end

                // two cycles per lane, sync lane first
                UPDATE: begin
                    second <= !second;
                    if (!second) begin
                        held <= record;
                        held_good <= good[lane];
                        held_phase <= phase[4 * lane +: 4];
                        held_member <= member[lane];
                    end else if (!last_lane)
                        lane <= lane + 3'd1;
                    else begin
                        lane <= 3'd0;
                        timer <= 11'd0;
                        if (tap > TAP_LAST - TAP_STEP || |(limit & member))
                            state <= SET_READ;
                        else
                            state <= SCAN_MOVE;
                    end
                end

                // one MOVE pulse every other cycle
                SCAN_MOVE: begin
                    timer <= timer + 11'd1;
                    if (timer[0] == 1'b0) begin
                        if (timer[10:1] == TAP_STEP) begin
                            state <= SCAN_DWELL;
                            timer <= 11'd0;
                        end else begin
                            move <= member;
                            tap <= tap + 7'd1;
                        end
                    end
                end

                // set the members one after the other, sync lane first
                SET_READ: begin
                    second <= !second;
                    tap <= 7'd0;
                    timer <= 11'd0;
                    if (!second) begin
                        held <= record;
                        held_member <= member[lane];
                    end else begin
                        centre <= best_start + ((best_length - 7'd1) * TAP_STEP) / 2;
                        if (held_member && best_length != 7'd0)
                            state <= SET_LOAD;
                        else begin
                            // no eye: the lane keeps requesting and joins the next pass
                            member[lane] <= 1'b0;
                            lane <= lane + 3'd1;
                            if (last_lane)
                                state <= IDLE;
                        end
                    end
                end

                SET_LOAD: begin
                    timer <= timer + 11'd1;
                    load_n <= ~selected;
                    if (timer == 11'd3) begin
                        load_n <= {LANES{1'b1}};
                        state <= SET_MOVE;
                        timer <= 11'd0;
                    end
                end

                SET_MOVE: begin
                    timer <= timer + 11'd1;
                    if (timer[0] == 1'b0) begin
                        if (tap == centre) begin
                            found <= selected;
                            rehunt <= selected;
                            member[lane] <= 1'b0;
                            lane <= lane + 3'd1;
                            state <= last_lane ? IDLE : SET_READ;
                        end else begin
                            move <= selected;
                            tap <= tap + 7'd1;
                        end
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end
endmodule
