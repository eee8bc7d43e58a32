// Sync lane receiver and period counter
`default_nettype none

module sync_link (
    input  wire        clk_edge,
    input  wire        clk_link,
    input  wire        rst_link,
    input  wire        sync_pad,
    input  wire [8:0]  scan_shared,
    input  wire [3:0]  scan_control,
    output wire [6:0]  scan_status,
    input  wire        clk_host,
    input  wire        phase_command,
    output reg         tick,
    output reg  [15:0] tick_event,
    output reg         tick_ahead,
    output reg  [15:0] tick_ahead_event,
    output reg         phased,
    output wire [9:0]  period_position,
    output wire        sync_aligned,
    output wire [6:0]  sync_tap,
    output wire        sync_retrain,
    output reg         status_valid,
    output reg  [15:0] status_event,
    output reg         status_error,
    output wire [15:0] sync_errors,
    output reg         self_phasing
);
    localparam PERIOD = 625;
    localparam K28_1 = 8'h3C;

    // A boundary counts only once its number has arrived, which is by cycle 6
    // for an on-time K28.1, so the period's boundary is checked in cycle 8.
    localparam [9:0] BOUNDARY_CHECK = 10'd8;

    // The tick for the other link domain leaves TICK_AHEAD cycles before the
    // boundary with the number of the event that starts there. The period
    // crossing takes four cycles, so it arrives one cycle after the boundary,
    // as tick does here, and the first event after phasing has the same
    // window on both sides.
    localparam [9:0] TICK_AHEAD = 10'd4;

    // lane
    wire [3:0] bits;
    wire       char_valid, char_k, char_error;
    wire [7:0] char_data;

    lane_phy phy (
        .pad(sync_pad),
        .clk_edge(clk_edge),
        .clk_link(clk_link),
        .rst_link(rst_link),
        .delay_load_n(scan_control[0]),
        .delay_move(scan_control[1]),
        .delay_direction(1'b0),
        .delay_limit(scan_status[6]),
        .bits(bits)
    );

    lane_aligner aligner (
        .clk(clk_link),
        .rst(rst_link),
        .bits(bits),
        .scan_shared(scan_shared),
        .scan_control(scan_control),
        .scan_status(scan_status[5:0]),
        .char_valid(char_valid),
        .char_k(char_k),
        .char_data(char_data),
        .char_error(char_error),
        .aligned(sync_aligned),
        .tap(sync_tap),
        .retrain(sync_retrain)
    );

    // RUN_START and REPHASE from the host domain
    wire phase_request;
    pulse_crossing command_crossing (
        .clk_source(clk_host),
        .pulse(phase_command),
        .clk_target(clk_link),
        .target_pulse(phase_request)
    );

    // boundary character and the event number after it
    wire       boundary_char = char_valid && char_k && char_data == K28_1 && !char_error;
    reg  [1:0] number_bytes;
    reg  [7:0] number_high;
    reg  [9:0] since_boundary, count, boundary_count;
    reg  [15:0] expected_event;
    wire       number_char = char_valid && !char_k && !char_error;
    wire       number_done = number_bytes == 2'd2 && number_char;
    wire [15:0] number = {number_high, char_data};
    wire       on_time = boundary_count == PERIOD - 1 || boundary_count <= 10'd1;
    wire [9:0] count_next = count == PERIOD - 1 ? 10'd0 : count + 10'd1;
    wire       boundary_on_time = count == PERIOD - 1 || count <= 10'd1;

    reg armed, boundary_ok, period_error;

    // armed by a reset rather than by a command
    reg self_armed;

    // events with a sync error, in Gray code for another domain
    reg [15:0] error_count, error_gray;
    always @(posedge clk_link) begin
        if (rst_link)
            error_count <= 16'd0;
        else if (status_valid && status_error)
            error_count <= error_count + 16'd1;
        error_gray <= error_count ^ (error_count >> 1);
    end
    assign sync_errors = error_gray;
    assign period_position = count;

    always @(posedge clk_link) begin
        tick_ahead <= !rst_link && phased && count_next == PERIOD - TICK_AHEAD;
        tick_ahead_event <= tick_event + 16'd1;
    end

    always @(posedge clk_link) begin
        tick <= 1'b0;
        status_valid <= 1'b0;
        self_phasing <= 1'b0;
        if (rst_link) begin
            armed <= 1'b1;
            self_armed <= 1'b1;
            phased <= 1'b0;
            count <= 10'd0;
            tick_event <= 16'd0;
            number_bytes <= 2'd0;
            since_boundary <= 10'd0;
            boundary_ok <= 1'b0;
            period_error <= 1'b0;
            status_event <= 16'd0;
            status_error <= 1'b0;
        end else begin
            if (phase_request) begin
                armed <= 1'b1;
                self_armed <= 1'b0;
            end

            // period counter
            if (phased) begin
                count <= count_next;
                if (count_next == 10'd0) begin
                    tick <= 1'b1;
                    tick_event <= tick_event + 16'd1;
                    status_valid <= 1'b1;
                    status_event <= tick_event;
                    status_error <= period_error;
                    period_error <= 1'b0;
                end
                if (count == BOUNDARY_CHECK && !boundary_ok)
                    period_error <= 1'b1;
                if (count == BOUNDARY_CHECK + 10'd1)
                    boundary_ok <= 1'b0;
            end

            // collect the event number
            since_boundary <= since_boundary + 10'd1;
            if (boundary_char) begin
                number_bytes <= 2'd1;
                since_boundary <= 10'd1;
                boundary_count <= count;
                expected_event <= count == PERIOD - 1 ? tick_event + 16'd1 : tick_event;
                if (phased && !boundary_on_time)
                    period_error <= 1'b1;
            end else if (char_valid && number_bytes == 2'd1) begin
                number_high <= char_data;
                number_bytes <= number_char ? 2'd2 : 2'd0;
            end else if (char_valid && number_bytes == 2'd2) begin
                number_bytes <= 2'd0;
            end

            // check the boundary and its number, or phase the counter on it
            if (number_done) begin
                if (phased && on_time)
                    boundary_ok <= 1'b1;
                if (phased && on_time && number != expected_event)
                    period_error <= 1'b1;
                if (armed) begin
                    if (!phased) begin
                        phased <= 1'b1;
                        armed <= 1'b0;
                        self_armed <= 1'b0;
                        self_phasing <= self_armed;
                        count <= since_boundary + 10'd1;
                        tick_event <= number;
                        boundary_ok <= 1'b1;
                        period_error <= 1'b0;
                    end else if (on_time && number == expected_event)
                        armed <= 1'b0;
                    else begin
                        // a new phase goes through one unphased period
                        phased <= 1'b0;
                        tick_event <= 16'd0;
                    end
                end
            end
        end
    end
endmodule
