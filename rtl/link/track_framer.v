// Track buffer and framer
`default_nettype none

module track_framer #(
    parameter PIN_OFFSET = 0
) (
    input  wire        clk_core,
    input  wire        rst_core,
    input  wire        result_write,
    input  wire [63:0] result_data,
    input  wire        result_last,
    input  wire        clk_link,
    input  wire        rst_link,
    input  wire        tick,
    input  wire [15:0] tick_event,
    input  wire        phased,
    input  wire [9:0]  period_position,
    input  wire        status_valid,
    // only the low bits index the flag table
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] status_event,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        status_error,
    input  wire [11:0] cfg_latency,
    output wire [7:0]  lane_nibbles,
    output reg         frame_start,
    output reg         reset_frame,
    output reg         late_frame,
    output wire [15:0] reset_frames,
    output wire [15:0] late_frames,
    output reg         frame_sent,
    output reg  [17:0] frame_flags,
    output reg         frame_word_valid,
    output reg  [63:0] frame_word,
    output reg         frame_word_last
);
    localparam PERIOD = 625;
    localparam PREPARE = 15;
    localparam K28_5 = 8'hBC, K27_7 = 8'hFB;

    // track buffer: two events of up to 64 words, written in the core clock
    reg [63:0] buffer [0:127];
    reg        write_slot;
    reg [5:0]  write_index;
    reg [15:0] write_event;
    // The toggles take no reset, so a reset on either side never makes a
    // false completion; they start at zero from configuration.
    /* verilator lint_off PROCASSINIT */
    reg [1:0]  done_toggle = 2'b00;
    /* verilator lint_on PROCASSINIT */
    reg [15:0] done_event [0:1];
    reg [6:0]  done_words [0:1];

    always @(posedge clk_core)
        if (result_write && !rst_core)
            buffer[{write_slot, write_index}] <= result_data;

    always @(posedge clk_core) begin
        if (rst_core) begin
            write_index <= 6'd0;
            write_slot <= 1'b0;
        end else if (result_write) begin
            if (write_index == 6'd0)
                write_event <= result_data[63:48];
            if (result_last) begin
                done_event[write_slot] <= write_index == 6'd0 ? result_data[63:48] : write_event;
                done_words[write_slot] <= {1'b0, write_index} + 7'd1;
                done_toggle[write_slot] <= ~done_toggle[write_slot];
                write_slot <= ~write_slot;
                write_index <= 6'd0;
            end else if (write_index != 6'd63)
                write_index <= write_index + 6'd1;
        end
    end

    // Slot completions cross as toggles. The event number and word count
    // beside each toggle stay fixed until that slot completes again, at
    // least one event later, and are taken three link cycles after it.
    (* async_reg = "true" *) reg [1:0] toggle_sync0, toggle_sync1;
    reg [1:0]  toggle_sync2, toggle_seen, slot_valid;
    reg [15:0] slot_event [0:1];
    reg [6:0]  slot_words [0:1];
    (* async_reg = "true" *) reg [1:0] core_reset_sync;
    wire       core_in_reset = core_reset_sync[1];

    always @(posedge clk_link) begin
        toggle_sync0 <= done_toggle;
        toggle_sync1 <= toggle_sync0;
        toggle_sync2 <= toggle_sync1;
        core_reset_sync <= {core_reset_sync[0], rst_core};
    end

    // Frame timing: prepare PREPARE cycles ahead of the frame start. The
    // rest is taken from lead_held, the lead that lead_periods was found
    // from, so a LATENCY write never gives a rest mixed from two values.
    reg  [11:0] lead, lead_held;
    reg  [2:0]  lead_periods;
    reg  [9:0]  lead_rest;
    wire [9:0]  lead_less [0:6];
    genvar period;
    generate
        for (period = 0; period < 7; period = period + 1) begin : lead_steps
            wire [11:0] rest = lead_held - period * PERIOD;
            assign lead_less[period] = rest[9:0];
            /* verilator lint_off UNUSEDSIGNAL */
            wire [1:0] rest_high = rest[11:10];
            /* verilator lint_on UNUSEDSIGNAL */
        end
    endgenerate
    always @(posedge clk_link) begin
        lead <= cfg_latency > PREPARE + PIN_OFFSET + 4 ? cfg_latency - PREPARE - PIN_OFFSET : 12'd4;
        lead_held <= lead;
        lead_periods <= lead >= 6 * PERIOD ? 3'd6 : lead >= 5 * PERIOD ? 3'd5 :
                        lead >= 4 * PERIOD ? 3'd4 : lead >= 3 * PERIOD ? 3'd3 :
                        lead >= 2 * PERIOD ? 3'd2 : lead >= PERIOD ? 3'd1 : 3'd0;
        case (lead_periods)
            3'd6: lead_rest <= lead_less[6];
            3'd5: lead_rest <= lead_less[5];
            3'd4: lead_rest <= lead_less[4];
            3'd3: lead_rest <= lead_less[3];
            3'd2: lead_rest <= lead_less[2];
            3'd1: lead_rest <= lead_less[1];
            default: lead_rest <= lead_less[0];
        endcase
    end

    reg  [2:0]  ticks;
    reg  [3:0]  reset_flag, sync_flag;
    // The frame's event needs its own tick too, so one more than the lead.
    reg  [9:0]  lead_before;
    reg         prepare, grid_mark, event_new;
    wire [1:0]  lane_sending;
    wire        at_lead = period_position == lead_before;

    // A frame is busy from its prepare until its last character, K28.5, has
    // been chosen on both lanes. A prepare point that falls inside it, which
    // only a lower LATENCY written during the frame can bring, frames nothing
    // and leaves the character grid alone, so every frame that starts on the
    // lanes is sent whole. Its event is not framed, as an event whose new
    // slot has passed. At a steady LATENCY the longest frame ends about 100
    // cycles before the next prepare point.
    reg         frame_busy;
    reg         lanes_start;
    reg         preparing, fetching;
    always @(posedge clk_link)
        frame_busy <= !rst_link && (prepare || preparing || fetching || lanes_start || lane_sending != 2'b00);

    always @(posedge clk_link) begin
        lead_before <= lead_rest == 10'd0 ? PERIOD - 1 : lead_rest - 10'd1;
        grid_mark <= at_lead && !frame_busy;
        prepare <= !rst_link && phased && ticks > lead_periods + 3'd1 && at_lead && event_new && !frame_busy;
    end

    // Event of a frame found three cycles ahead, so that the slot search
    // and the check against the last framed event can be registered. A slot
    // completed in the cycle before the frame is prepared is missed, which
    // is late by any measure.
    reg  [15:0] event_early, event_ahead, prepare_event;
    reg  [1:0]  found;
    always @(posedge clk_link) begin
        event_early <= (period_position >= PERIOD - 3 ? tick_event + 16'd1 : tick_event)
                     - {13'd0, lead_periods} - 16'd1;
        event_ahead <= event_early;
        prepare_event <= event_ahead;
        found[0] <= slot_valid[0] && slot_event[0] == event_ahead;
        found[1] <= slot_valid[1] && slot_event[1] == event_ahead;
    end

    // Prepare only an event newer than the last one framed. A LATENCY raise
    // moves the prepare point later, where it can meet an event that has
    // had its frame already and whose slot has completed since. A prepare
    // also bars the next two cycles, before framed_event holds its event.
    reg  [15:0] framed_event;
    reg         framed_valid;
    // event_early - framed_event - 1, of which only the sign is used
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] framed_gap = event_early + ~framed_event;
    /* verilator lint_on UNUSEDSIGNAL */
    always @(posedge clk_link)
        event_new <= (!framed_valid || !framed_gap[15]) && !at_lead && !prepare;

    wire [15:0] age [0:1];
    assign age[0] = prepare_event - slot_event[0];
    assign age[1] = prepare_event - slot_event[1];

    reg         frame_slot, frame_reset, frame_sync, frame_late, frame_empty;
    reg  [15:0] frame_event;
    reg  [6:0]  frame_tracks;
    reg  [4:0]  timer;

    integer s;
    always @(posedge clk_link) begin
        reset_frame <= 1'b0;
        late_frame <= 1'b0;
        if (rst_link) begin
            toggle_seen <= toggle_sync2;
            slot_valid <= 2'b00;
            ticks <= 3'd0;
            reset_flag <= 4'b1111;
            sync_flag <= 4'b0000;
            preparing <= 1'b0;
            timer <= 5'd0;
            framed_valid <= 1'b0;
        end else begin
            // completed slots
            for (s = 0; s < 2; s = s + 1)
                if (toggle_sync2[s] != toggle_seen[s]) begin
                    toggle_seen[s] <= toggle_sync2[s];
                    slot_valid[s] <= 1'b1;
                    slot_event[s] <= done_event[s];
                    slot_words[s] <= done_words[s];
                end

            // ticks since the counter was phased
            if (!phased)
                ticks <= 3'd0;
            else if (tick && ticks != 3'd7)
                ticks <= ticks + 3'd1;

            // Mark every pending event while the core is in reset. An entry
            // starts clean at its own tick, four events after its last use.
            if (core_in_reset)
                reset_flag <= 4'b1111;
            else if (tick)
                reset_flag[tick_event[1:0]] <= 1'b0;
            if (status_valid)
                sync_flag[status_event[1:0]] <= status_error;

            // Record the framed event, and forget it with the phase, because
            // a new phase can number the events afresh.
            if (prepare) begin
                framed_event <= prepare_event;
                framed_valid <= 1'b1;
            end else if (!phased)
                framed_valid <= 1'b0;

            // choose the frame's content
            if (prepare) begin
                preparing <= 1'b1;
                timer <= 5'd1;
                frame_event <= prepare_event;
                frame_reset <= reset_flag[prepare_event[1:0]];
                frame_sync <= sync_flag[prepare_event[1:0]];
                frame_late <= !reset_flag[prepare_event[1:0]] && found == 2'b00;
                frame_empty <= reset_flag[prepare_event[1:0]] || found == 2'b00;
                frame_slot <= found[1];
                frame_tracks <= (found[1] ? slot_words[1] : slot_words[0]) - 7'd1;
                reset_frame <= reset_flag[prepare_event[1:0]];
                late_frame <= !reset_flag[prepare_event[1:0]] && found == 2'b00;
                // drop this event and every older one
                for (s = 0; s < 2; s = s + 1)
                    if (!age[s][15])
                        slot_valid[s] <= 1'b0;
            end else if (preparing) begin
                timer <= timer + 5'd1;
                if (timer == PREPARE - 1)
                    preparing <= 1'b0;
            end
        end
    end


    // Count reset and late frames in Gray code, so another domain can take
    // them through two flops; they change at most once a period.
    reg [15:0] reset_count, late_count;
    always @(posedge clk_link)
        if (rst_link) begin
            reset_count <= 16'd0;
            late_count <= 16'd0;
        end else begin
            if (reset_frame) reset_count <= reset_count + 16'd1;
            if (late_frame) late_count <= late_count + 16'd1;
        end
    reg [15:0] reset_gray, late_gray;
    always @(posedge clk_link) begin
        reset_gray <= reset_count ^ (reset_count >> 1);
        late_gray <= late_count ^ (late_count >> 1);
    end
    assign reset_frames = reset_gray;
    assign late_frames = late_gray;

    // word fetch in frame order, with the CRC over header and tracks
    // 16 bits a cycle; a 64-bit step is too deep for the link clock
    function [31:0] crc32_step;
        input [31:0] crc;
        input [15:0] data;
        integer i;
        reg [31:0] value;
        begin
            value = crc;
            for (i = 15; i >= 0; i = i - 1)
                value = {value[30:0], 1'b0} ^ ((value[31] ^ data[i]) ? 32'h04C11DB7 : 32'h0);
            crc32_step = value;
        end
    endfunction

    reg  [63:0] buffer_word, buffer_held, crc_shift;
    reg  [6:0]  fetch_index;
    reg         fetch_data, fetch_wait, crc_busy;
    reg  [1:0]  crc_steps;
    reg  [31:0] crc;
    reg  [63:0] next_word [0:1];
    reg  [1:0]  next_valid;
    wire [1:0]  lane_load;
    reg  [63:0] word;

    // index of the trailer, settled a cycle after the frame is chosen
    reg  [6:0] last_word;
    always @(posedge clk_link)
        last_word <= frame_empty ? 7'd1 : frame_tracks + 7'd1;

    // Word kind, registered: the index settles at least two cycles before
    // the word is taken.
    reg at_header, at_trailer;
    always @(posedge clk_link) begin
        at_header <= fetch_index == 7'd0;
        at_trailer <= fetch_index == last_word;
    end

    // a second register after the block RAM, whose own output is slow
    always @(posedge clk_link) begin
        buffer_word <= buffer[{frame_slot, fetch_index[5:0]}];
        buffer_held <= buffer_word;
    end

    always @* begin
        if (at_header)
            word = frame_empty
                 ? {frame_event, 6'd0, 3'd0, frame_reset, frame_sync, frame_late, 36'd0}
                 : {buffer_held[63:39], 1'b0, frame_sync, 1'b0, buffer_held[35:0]};
        else if (at_trailer)
            word = {frame_event, 9'd0, last_word + 7'd1, crc};
        else
            word = buffer_held;
    end

    always @(posedge clk_link) begin
        if (crc_busy) begin
            crc <= crc32_step(crc, crc_shift[63:48]);
            crc_shift <= {crc_shift[47:0], 16'd0};
            crc_steps <= crc_steps + 2'd1;
            if (crc_steps == 2'd3)
                crc_busy <= 1'b0;
        end
        if (rst_link) begin
            crc_busy <= 1'b0;
            fetching <= 1'b0;
            fetch_data <= 1'b0;
            fetch_wait <= 1'b0;
            next_valid <= 2'b00;
            fetch_index <= 7'd0;
        end else begin
            if (lane_load[0]) next_valid[0] <= 1'b0;
            if (lane_load[1]) next_valid[1] <= 1'b0;
            if (prepare) begin
                fetching <= 1'b1;
                fetch_data <= 1'b0;
                fetch_wait <= 1'b0;
                fetch_index <= 7'd0;
                next_valid <= 2'b00;
                crc <= 32'hFFFFFFFF;
            end else if (fetching) begin
                if (fetch_wait) begin
                    fetch_wait <= 1'b0;
                    fetch_data <= 1'b1;
                end else if (!fetch_data) begin
                    if (!next_valid[fetch_index[0]] && !crc_busy)
                        fetch_wait <= 1'b1;
                end else begin
                    fetch_data <= 1'b0;
                    next_word[fetch_index[0]] <= word;
                    next_valid[fetch_index[0]] <= 1'b1;
                    // the CRC takes four cycles, and the next fetch waits for it
                    crc_shift <= word;
                    crc_steps <= 2'd0;
                    crc_busy <= !at_trailer;
                    if (at_trailer)
                        fetching <= 1'b0;
                    fetch_index <= fetch_index + 7'd1;
                end
            end
        end
    end

    // Report every frame with its header flags when the header is taken.
    wire header_taken = fetching && fetch_data && at_header && !prepare;
    always @(posedge clk_link) begin
        frame_sent <= header_taken && !rst_link;
        if (header_taken)
            frame_flags <= word[41:24];
    end

    // Every frame word in order for the spy, as it is taken for the lanes
    always @(posedge clk_link) begin
        frame_word_valid <= fetching && fetch_data && !prepare && !rst_link;
        frame_word       <= word;
        frame_word_last  <= at_trailer;
    end

    // Group two characters per lane every five cycles. The grid is set in
    // every period at the frame position, also before the first frame, so
    // the first frame after phasing does not break the idle stream. A
    // prepare point inside a busy frame leaves the grid alone, so a LATENCY
    // write never splits the characters of the frame on the pins.
    reg  [2:0] phase;
    always @(posedge clk_link)
        if (rst_link)
            phase <= 3'd0;
        else if (grid_mark)
            phase <= 3'd1;
        else
            phase <= phase == 3'd4 ? 3'd0 : phase + 3'd1;

    always @(posedge clk_link)
        frame_start <= preparing && timer == PREPARE - 1;

    // start the lanes at timer 9, decoded a cycle ahead
    always @(posedge clk_link)
        lanes_start <= preparing && timer == 5'd8 && !prepare;

    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : lanes
            // characters: K27.7, this lane's words, then K28.5
            reg        starting, sending, more_bytes;
            reg [9:0]  bytes_left;
            reg [2:0]  byte_index;
            reg [63:0] shift;
            reg        char_k;
            reg [7:0]  char_data;
            wire       take = phase == 3'd0 || phase == 3'd1;
            wire [6:0] words = lane == 0 ? (last_word + 7'd2) >> 1 : (last_word + 7'd1) >> 1;

            assign lane_load[lane] = take && sending && !starting && byte_index == 3'd0;
            assign lane_sending[lane] = sending;

            always @(posedge clk_link) begin
                if (rst_link) begin
                    starting <= 1'b0;
                    sending <= 1'b0;
                    char_k <= 1'b1;
                    char_data <= K28_5;
                end else begin
                    if (lanes_start) begin
                        starting <= 1'b1;
                        sending <= 1'b1;
                        bytes_left <= {words, 3'd0};
                        more_bytes <= words != 7'd0;
                        byte_index <= 3'd0;
                    end else if (take) begin
                        if (starting) begin
                            char_k <= 1'b1;
                            char_data <= K27_7;
                            starting <= 1'b0;
                        end else if (sending && more_bytes) begin
                            char_k <= 1'b0;
                            char_data <= byte_index == 3'd0 ? next_word[lane][63:56] : shift[63:56];
                            shift <= byte_index == 3'd0 ? {next_word[lane][55:0], 8'd0}
                                                        : {shift[55:0], 8'd0};
                            byte_index <= byte_index + 3'd1;
                            bytes_left <= bytes_left - 10'd1;
                            more_bytes <= bytes_left != 10'd1;
                        end else begin
                            char_k <= 1'b1;
                            char_data <= K28_5;
                            sending <= 1'b0;
                        end
                    end
                end
            end

            // Encode in two steps, the table part a cycle ahead of the part
            // that follows the running disparity, then send four bits a cycle.
            reg         disparity;
            reg  [16:0] prepared;
            reg  [9:0]  code_first, code_second;
            reg  [19:0] group;
            reg  [3:0]  nibble;
            wire [16:0] table_part;
            wire [9:0]  code;
            wire        disparity_next;

            encode_prepare encode_table (
                .k(char_k),
                .data(char_data),
                .prepared(table_part)
            );

            encode_finish encode_disparity (
                .prepared(prepared),
                .rd_in(disparity),
                .code(code),
                .rd_out(disparity_next)
            );

            always @(posedge clk_link) begin
                prepared <= table_part;
                if (rst_link)
                    disparity <= 1'b0;
                else if (phase == 3'd2 || phase == 3'd3)
                    disparity <= disparity_next;
                if (phase == 3'd2) code_first <= code;
                if (phase == 3'd3) code_second <= code;
                if (phase == 3'd4) begin
                    group <= {code_first, code_second};
                    nibble <= code_first[9:6];
                end else
                    nibble <= group[5'd15 - {phase, 2'b00} -: 4];
            end

            assign lane_nibbles[4 * lane +: 4] = nibble;
        end
    endgenerate
endmodule
