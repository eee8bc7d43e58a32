// Lane alignment and decode
`default_nettype none

module lane_aligner (
    input  wire       clk,
    input  wire       rst,
    input  wire [3:0] bits,
    input  wire [8:0] scan_shared,
    input  wire [3:0] scan_control,
    output wire [5:0] scan_status,
    output reg        char_valid,
    output reg        char_k,
    output reg  [7:0] char_data,
    output reg        char_error,
    output reg        aligned,
    output reg  [6:0] tap,
    output reg        retrain
);
    localparam WAIT = 2'd0, HUNT = 2'd1, TRACK = 2'd2;

    // bit history, newest bit at 0
    reg [12:0] history;
    always @(posedge clk)
        history <= {history[8:0], bits[0], bits[1], bits[2], bits[3]};

    // find K28.5 in the four windows that end in the newest bits
    reg [3:0] comma_seen;
    integer p;
    always @* begin
        for (p = 0; p < 4; p = p + 1)
            comma_seen[p] = history[p + 9 -: 10] == 10'b0011111010
                         || history[p + 9 -: 10] == 10'b1100000101;
    end
    wire [1:0] seen_position = comma_seen[0] ? 2'd0 : comma_seen[1] ? 2'd1
                             : comma_seen[2] ? 2'd2 : 2'd3;

    // bit phase of the stream modulo 10, for comma stability across taps,
    // worked out for each window before the search picks one
    reg  [3:0] bit_phase;
    reg  [3:0] phase_at [0:3];
    integer q;
    always @*
        for (q = 0; q < 4; q = q + 1)
            phase_at[q] = bit_phase + 4'd3 - q[3:0] >= 4'd10 ? bit_phase + 4'd3 - q[3:0] - 4'd10
                                                           : bit_phase + 4'd3 - q[3:0];
    always @(posedge clk)
        if (rst)
            bit_phase <= 4'd0;
        else
            bit_phase <= bit_phase >= 4'd6 ? bit_phase - 4'd6 : bit_phase + 4'd4;

    // register the search with its bits, so the gearbox works a cycle later
    reg [12:0] window;
    reg        comma_found;
    reg [1:0]  comma_position;
    reg [3:0]  comma_phase;
    always @(posedge clk) begin
        window <= history;
        comma_found <= |comma_seen;
        comma_position <= seen_position;
        comma_phase <= phase_at[seen_position];
    end

    // gearbox: fill counts the bits of the next symbol held before this word
    reg  [3:0] fill;
    reg        hunting;
    reg  [3:0] locked_phase;
    wire       realign = hunting && comma_found;
    wire       complete = fill >= 4'd6;
    wire [1:0] end_position = fill[1:0] - 2'd2;
    wire [1:0] symbol_position = realign ? comma_position : end_position;
    reg        symbol_valid, symbol_realign, symbol_misplaced, symbol_aligned;
    reg  [9:0] symbol;

    always @(posedge clk) begin
        if (rst) begin
            fill <= 4'd0;
            symbol_valid <= 1'b0;
            symbol_realign <= 1'b0;
            symbol_misplaced <= 1'b0;
            symbol_aligned <= 1'b0;
            symbol <= 10'd0;
        end else begin
            symbol_valid <= realign || complete;
            symbol_realign <= realign;
            symbol_misplaced <= !hunting && comma_found && comma_phase != locked_phase;
            symbol_aligned <= !hunting || realign;
            if (realign) begin
                symbol <= window[{2'b00, symbol_position} + 4'd9 -: 10];
                fill <= {2'b00, comma_position};
            end else if (complete) begin
                symbol <= window[{2'b00, symbol_position} + 4'd9 -: 10];
                fill <= fill - 4'd6;
            end else begin
                fill <= fill + 4'd4;
            end
        end
    end

    // Hold each symbol one more cycle before the decoder. Synthesis moves this
    // register behind the decoder's 6b table, which keeps the table out of
    // the gearbox path. Symbols are at least two cycles apart, so the
    // disparity loop still closes in time.
    reg       held_valid, held_realign, held_misplaced, held_aligned;
    reg [9:0] held_symbol;
    always @(posedge clk) begin
        held_valid <= !rst && symbol_valid;
        held_realign <= symbol_realign;
        held_misplaced <= symbol_misplaced;
        held_aligned <= symbol_aligned;
        held_symbol <= symbol;
    end

    // decode; a realigning comma sets the running disparity it implies
    reg        disparity;
    wire       decoded_k, decoded_error, decoded_disparity;
    wire [7:0] decoded_data;
    decode_8b10b decoder (
        .code(held_symbol),
        .rd_in(held_realign ? held_symbol[9] : disparity),
        .k(decoded_k),
        .data(decoded_data),
        .error(decoded_error),
        .rd_out(decoded_disparity)
    );

    reg raw_valid, raw_error, raw_comma, raw_aligned;
    always @(posedge clk) begin
        if (rst) begin
            disparity <= 1'b0;
            raw_valid <= 1'b0;
        end else begin
            raw_valid <= held_valid;
            if (held_valid)
                disparity <= decoded_disparity;
        end
        char_k <= decoded_k;
        char_data <= decoded_data;
        raw_error <= decoded_error || held_misplaced;
        // K28.5 has only these two codes, so the comma needs no decode
        raw_comma <= held_valid && (held_symbol == 10'b0011111010 || held_symbol == 10'b1100000101);
        raw_aligned <= held_aligned;
    end

    always @(posedge clk) begin
        char_valid <= 1'b0;
        if (!rst)
            char_valid <= held_valid && aligned;
        char_error <= decoded_error || held_misplaced;
    end

    // tap under test, as the side's scan unit loads and moves the DELAYF
    wire       scan_interval = scan_shared[8];
    wire       scan_measure = scan_shared[7];
    wire [6:0] scan_tap = scan_shared[6:0];
    wire       scan_load_n = scan_control[0];
    wire       scan_move = scan_control[1];
    wire       scan_rehunt = scan_control[2];
    wire       scan_found = scan_control[3];

    always @(posedge clk)
        if (rst)
            tap <= 7'd0;
        else if (!scan_load_n || scan_move)
            tap <= scan_tap;

    // commas, errors and comma phase seen in one dwell
    reg [1:0] commas;
    reg       tap_bad, have_phase;
    reg [3:0] tap_phase;
    always @(posedge clk) begin
        if (rst || scan_rehunt) begin
            commas <= 2'd0;
            tap_bad <= 1'b0;
            have_phase <= 1'b0;
        end else if (scan_measure) begin
            if (raw_comma && commas != 2'd3)
                commas <= commas + 2'd1;
            if (raw_valid && raw_aligned && raw_error)
                tap_bad <= 1'b1;
            if (realign && !have_phase) begin
                have_phase <= 1'b1;
                tap_phase <= comma_phase;
            end
        end
    end

    reg [1:0] state;
    assign scan_status = {tap_phase, commas == 2'd3 && !tap_bad, state == WAIT};

    // hunt and track
    reg [3:0] error_score;
    reg       quiet;
    wire      silent = scan_interval && quiet;

    always @(posedge clk) begin
        retrain <= 1'b0;
        if (rst) begin
            state <= WAIT;
            hunting <= 1'b1;
            locked_phase <= 4'd0;
            aligned <= 1'b0;
            error_score <= 4'd0;
            quiet <= 1'b0;
        end else begin
            // follow the first comma, and note any later one at another phase
            if (realign) begin
                hunting <= 1'b0;
                locked_phase <= comma_phase;
            end
            if (scan_rehunt)
                hunting <= 1'b1;

            // A lane is silent after two interval pulses without a comma, so
            // between 2,048 and 4,095 cycles after its last one.
            if (raw_comma)
                quiet <= 1'b0;
            else if (scan_interval)
                quiet <= 1'b1;

            case (state)
                WAIT: begin
                    if (scan_found) begin
                        state <= HUNT;
                        quiet <= 1'b0;
                    end
                end

                HUNT: begin
                    if (realign) begin
                        state <= TRACK;
                        aligned <= 1'b1;
                        error_score <= 4'd0;
                        quiet <= 1'b0;
                    end else if (silent)
                        state <= WAIT;
                end

                // lose alignment on a burst of errors or a long gap in commas
                TRACK: begin
                    if (raw_valid && raw_error)
                        error_score <= error_score > 4'd11 ? 4'd15 : error_score + 4'd4;
                    else if (raw_valid && error_score != 4'd0)
                        error_score <= error_score - 4'd1;
                    if (error_score >= 4'd12 || (silent && !raw_comma)) begin
                        state <= WAIT;
                        aligned <= 1'b0;
                        retrain <= 1'b1;
                        hunting <= 1'b1;
                    end
                end

                default: state <= WAIT;
            endcase
        end
    end
endmodule
