// Stub path: superstrip converter, stub store and combination builder
`default_nettype none

module stub_path (
    input  wire          clk,
    input  wire          rst,

    input  wire [5:0]    layer_empty,
    output wire [5:0]    layer_read,
    input  wire [197:0]  layer_data,

    output wire [5:0]    hit_valid,
    output wire [47:0]   hit_gray,
    output reg           close_valid,
    output reg  [15:0]   close_event,
    output reg  [11:0]   close_bad,
    output reg  [1:0]    close_buffer,

    input  wire          road_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    // the rank and bank index of a road are not part of the combination word
    input  wire [79:0]   road_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire          road_end,
    input  wire [15:0]   road_event,
    input  wire [11:0]   road_bad,
    input  wire [1:0]    road_buffer,
    input  wire [6:0]    road_kept,
    input  wire          road_overflow,

    output reg           comb_valid,
    output reg  [194:0]  comb_data,
    output reg           comb_end,
    output reg  [15:0]   comb_event,
    output reg  [11:0]   comb_bad,
    output reg  [6:0]    comb_roads,
    output reg           comb_road_overflow,
    output reg  [8:0]    comb_count,
    output reg           comb_overflow
);

    localparam NONE = 2'd3;

    genvar l;
    integer i, j, k, b, c, e, g, h, p, q, r;

    // ------------------------------------------------------------------
    // Layers

    wire [5:0]   stub_open, stub_next, ended, settled, force_requests;
    wire [95:0]  end_events;
    wire [11:0]  end_bads;
    /* verilator lint_off UNUSEDSIGNAL */
    // every layer's lookup result comes in the same cycle, so layer 0's flag marks them all
    wire [5:0]   result_valids;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [71:0]  result_lengths;
    wire [173:0] z_datas;

    reg          open_alloc, open_dead, open_drop, next_alloc, next_dead;
    reg  [1:0]   open_buffer, next_buffer;
    wire         close;
    reg          all_settled, force_any;
    reg  [5:0]   lag_ready;
    reg          recovering;
    reg  [53:0]  a_position;

    wire         walk_clear;
    reg  [1:0]   walk_buffer;
    reg          clear_start;
    reg  [1:0]   clear_buffer;
    wire [5:0]   clear_dones;
    reg          p2_valid;
    wire [59:0]  road_q;
    wire         retire;
    reg  [47:0]  a_counts;

    generate
        for (l = 0; l < 6; l = l + 1) begin : layers
            stub_layer layer (
                .clk           (clk),
                .rst           (rst),
                .fifo_empty    (layer_empty[l]),
                .fifo_data     (layer_data[33*l +: 33]),
                .fifo_read     (layer_read[l]),
                .open_store    (open_alloc),
                .open_buffer   (open_buffer),
                .next_store    (next_alloc),
                .next_buffer   (next_buffer),
                .all_settled   (all_settled),
                .closing       (close),
                .lag_ready     (lag_ready[l]),
                .recovering    (recovering),
                .stub_open     (stub_open[l]),
                .stub_next     (stub_next[l]),
                .ended         (ended[l]),
                .settled       (settled[l]),
                .force_request (force_requests[l]),
                .end_event     (end_events[16*l +: 16]),
                .end_bad       (end_bads[2*l +: 2]),
                .hit_valid     (hit_valid[l]),
                .hit_gray      (hit_gray[8*l +: 8]),
                .clear_start   (clear_start),
                .clear_buffer  (clear_buffer),
                .clear_done    (clear_dones[l]),
                .walk_clear    (walk_clear),
                .walk_buffer   (walk_buffer),
                .job_issue     (p2_valid),
                .job_gray      (road_q[9*l +: 8]),
                .job_dc        (road_q[9*l + 8]),
                .job_present   (road_q[54 + l]),
                .result_valid  (result_valids[l]),
                .result_length (result_lengths[12*l +: 12]),
                .free_write    (retire),
                .free_count    (a_counts[8*l +: 8]),
                .z_address     (a_position[9*l +: 9]),
                .z_data        (z_datas[29*l +: 29])
            );
        end
    endgenerate

    // ------------------------------------------------------------------
    // Event close

    // An event closes when every layer has its end word and has emitted the event's hits.
    // A layer that reaches a second end word, or fills its hit queue, before that asks for a
    // forced close, so no layer waits for more than two cycles. The settled state holds
    // until the close, so it is taken from a register, a cycle late. Every layer decides the
    // close from the same registers.
    // The close itself is a register, equal to all_settled || force_any, because it fans out
    // to every layer.
    reg  close_q;
    wire normal_close = all_settled;
    wire force_close = !all_settled && force_any;
    assign close = close_q;

    // Compare the end words' event numbers. They are stable for four cycles before a
    // normal close, so the comparison runs through three registers.
    reg [95:0] end_events_q;
    reg [5:0]  different, behind;
    always @(*) begin
        for (i = 0; i < 6; i = i + 1) begin
            different[i] = end_events_q[16*i +: 16] != end_events_q[15:0];
            behind[i] = 1'b0;
            for (j = 0; j < 6; j = j + 1)
                behind[i] = behind[i] || ahead(end_events_q[16*j +: 4], end_events_q[16*i +: 4]);
        end
    end

    // A layer is behind when another layer's number is 1 to 7 ahead of its own (modulo 16).
    function ahead;
        input [3:0] first, second;
        reg   [3:0] difference;
        begin
            difference = first - second;
            ahead = difference != 4'd0 && !difference[3];
        end
    endfunction

    // the event number of the close, from a layer that is not behind, or at a forced close
    // from the first layer that had ended
    reg [5:0]  different_q, behind_q;
    reg [15:0] lead_event, forced_event;
    always @(*) begin
        lead_event = end_events_q[15:0];
        forced_event = end_events[15:0];
        for (k = 5; k >= 0; k = k - 1) begin
            if (!behind_q[k]) lead_event = end_events_q[16*k +: 16];
            if (ended[k]) forced_event = end_events[16*k +: 16];
        end
    end

    reg [15:0] lead_q, forced_q;
    always @(posedge clk) begin
        all_settled <= !rst && &settled && !close;
        force_any <= !rst && |force_requests && !close;
        close_q <= !rst && !close && (&settled || |force_requests);
        end_events_q <= end_events;
        different_q <= different;
        behind_q <= behind;
        lag_ready <= |different_q ? behind_q : 6'd0;
        lead_q <= lead_event;
        forced_q <= forced_event;
    end

    wire mismatch = normal_close && |different_q;

    wire dropped = force_close || mismatch || open_drop || open_dead || !open_alloc;

    always @(posedge clk) begin
        if (rst) begin
            close_valid <= 1'b0;
        end else begin
            close_valid <= close;
            if (close) begin
                close_event <= force_close ? forced_q : lead_q;
                close_bad <= dropped ? 12'hfff : end_bads;
                close_buffer <= dropped ? NONE : open_buffer;
            end
        end
    end

    // event errors, kept for a status register
    reg [15:0] mismatch_count, forced_count, dropped_count;
    always @(posedge clk) begin
        if (rst) begin
            mismatch_count <= 16'd0;
            forced_count <= 16'd0;
            dropped_count <= 16'd0;
        end else begin
            if (mismatch) mismatch_count <= mismatch_count + 16'd1;
            if (force_close) forced_count <= forced_count + 16'd1;
            if (close && dropped) dropped_count <= dropped_count + 16'd1;
        end
    end

    // ------------------------------------------------------------------
    // Buffers

    // A buffer is ready once cleared, in use from its allocation, closed while its event
    // waits for its combinations, and dirty from its release until cleared.
    reg  [2:0] ready, dirty, closed;
    wire       any_ready = |ready;
    wire [1:0] ready_pick = ready[0] ? 2'd0 : ready[1] ? 2'd1 : 2'd2;
    wire [1:0] dirty_pick = dirty[0] ? 2'd0 : dirty[1] ? 2'd1 : 2'd2;

    // The open and the next event take a ready buffer as soon as there is one, the open
    // event first, so a layer that starts an event finds its buffer in place. A stub that
    // finds its event without a buffer drops the event; a dropped event that holds a buffer
    // still fills it, which is harmless.
    wire need_open = !open_alloc && !open_dead;
    wire need_next = !next_alloc && !next_dead;
    wire alloc_open = any_ready && (close ? !next_alloc && !next_dead : need_open);
    wire alloc_next = any_ready && (close ? next_alloc || next_dead : !need_open && need_next);

    wire       buffer_release;
    wire [1:0] release_buffer;
    reg        clearing;
    reg  [5:0] clear_pending;

    always @(posedge clk) begin
        if (rst) begin
            open_alloc <= 1'b0;
            open_dead <= 1'b0;
            open_drop <= 1'b0;
            open_buffer <= NONE;
            next_alloc <= 1'b0;
            next_dead <= 1'b0;
            next_buffer <= NONE;
        end else if (close) begin
            // A mismatch drops the next event too: a layer that was behind may have stored
            // words of the event it now skips.
            open_alloc <= next_alloc || alloc_open;
            open_buffer <= alloc_open ? ready_pick : next_buffer;
            open_dead <= next_dead || (|stub_next && !next_alloc);
            open_drop <= mismatch;
            next_alloc <= alloc_next;
            next_dead <= 1'b0;
            if (alloc_next) next_buffer <= ready_pick;
        end else begin
            if (alloc_open) begin
                open_alloc <= 1'b1;
                open_buffer <= ready_pick;
            end
            if (alloc_next) begin
                next_alloc <= 1'b1;
                next_buffer <= ready_pick;
            end
            if (|stub_open && !open_alloc) open_dead <= 1'b1;
            if (|stub_next && !next_alloc) next_dead <= 1'b1;
        end
    end

    // from a core reset until the open and the next event hold cleared buffers
    always @(posedge clk) begin
        if (rst)
            recovering <= 1'b1;
        else if (open_alloc && next_alloc)
            recovering <= 1'b0;
    end

    always @(posedge clk) begin
        if (rst) begin
            ready <= 3'b000;
            dirty <= 3'b111;
            closed <= 3'b000;
            clearing <= 1'b0;
            clear_start <= 1'b0;
        end else begin
            if (alloc_open || alloc_next) ready[ready_pick] <= 1'b0;
            if (close && !dropped) closed[open_buffer] <= 1'b1;
            if (close && dropped && open_alloc) dirty[open_buffer] <= 1'b1;
            if (buffer_release) begin
                closed[release_buffer] <= 1'b0;
                dirty[release_buffer] <= 1'b1;
            end

            // Clear the head tables of a dirty buffer. Each layer clears in its own free
            // cycles and reports when done.
            clear_start <= 1'b0;
            if (!clearing && |dirty) begin
                clearing <= 1'b1;
                clear_start <= 1'b1;
                clear_buffer <= dirty_pick;
                clear_pending <= 6'b111111;
            end else if (clearing) begin
                clear_pending <= clear_pending & ~clear_dones;
                if (clear_pending == 6'd0) begin
                    clearing <= 1'b0;
                    dirty[clear_buffer] <= 1'b0;
                    ready[clear_buffer] <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Road intake

    // Roads wait in a FIFO of 128 entries, two events' worth, and an event is taken only
    // after its road_end, which brings its buffer.
    // The room flag is a cycle old, so it is taken with one entry to spare.
    reg  [7:0] road_write, road_read;
    wire [7:0] road_fill = road_write - road_read;
    reg        road_room;
    wire       road_push = road_valid && !rst && road_room;
    always @(posedge clk)
        road_room <= road_fill < 8'd127;
    wire       road_pop;

    stub_ram_sdp roads_low (
        .clk           (clk),
        .write         (road_push),
        .write_address ({2'b00, road_write[6:0]}),
        .write_data    (road_data[55:20]),
        .read_address  ({2'b00, road_read[6:0]}),
        .read_q        (road_q[35:0])
    );

    wire [11:0] road_q_unused;
    stub_ram_sdp roads_high (
        .clk           (clk),
        .write         (road_push),
        .write_address ({2'b00, road_write[6:0]}),
        .write_data    ({12'd0, road_data[79:56]}),
        .read_address  ({2'b00, road_read[6:0]}),
        .read_q        ({road_q_unused, road_q[59:36]})
    );

    // event descriptors with the number of roads received
    reg  [6:0]  input_count;
    reg         input_lost;
    reg  [44:0] event_ram [0:3];
    reg  [2:0]  event_write, event_read;
    reg         event_ready;
    wire [44:0] event_head = event_ram[event_read[1:0]];

    wire [6:0] input_count_up = input_count + 7'd1;
    always @(posedge clk) begin
        if (rst) begin
            road_write <= 8'd0;
            input_count <= 7'd0;
            input_lost <= 1'b0;
            event_write <= 3'd0;
        end else begin
            if (road_push) road_write <= road_write + 8'd1;
            if (road_end) begin
                event_ram[event_write[1:0]] <= {road_event, road_bad, road_buffer, road_kept,
                    road_overflow || input_lost || (road_valid && !road_push),
                    road_push ? input_count_up : input_count};
                event_write <= event_write + 3'd1;
                input_count <= 7'd0;
                input_lost <= 1'b0;
            end else begin
                if (road_push) input_count <= input_count_up;
                if (road_valid && !road_push) input_lost <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Event processing

    reg        busy, ending, flushing, capped, walk_clear_q, overflow;
    reg [15:0] current_event;
    reg [11:0] current_bad;
    reg [1:0]  current_buffer;
    reg        current_valid;
    reg [6:0]  current_kept, remaining;
    reg        none_left, one_left;
    reg        current_road_overflow;
    reg [4:0]  inflight;
    reg [8:0]  comb_number;
    reg        p1_valid;
    reg        end_1, end_2, end_3;

    wire [7:0] road_read_up = road_read + 8'd1;
    wire [6:0] remaining_down = remaining - 7'd1;
    // An event waits in the descriptors. The flag is a register, with the pointers' next
    // values, because the start fans out widely.
    wire [2:0] event_write_next = road_end ? event_write + 3'd1 : event_write;
    wire [2:0] event_read_next = end_3 ? event_read + 3'd1 : event_read;
    always @(posedge clk)
        event_ready <= !rst && event_write_next != event_read_next;

    wire start = !busy && event_ready && !rst;
    wire [1:0] head_buffer = event_head[16:15];
    wire       head_valid = head_buffer != NONE && closed[head_buffer];
    // Clear the walk a cycle after an event starts or reaches its cap; no road is taken in
    // that cycle.
    assign walk_clear = walk_clear_q;

    // Up to 16 roads are in flight, as many as the queues hold. Counters change through
    // precomputed steps, so the pop decision only steers multiplexers.
    wire window = !inflight[4];
    wire prefetch = busy && !flushing && !walk_clear && !none_left && window;
    assign road_pop = prefetch;

    // An event past its cap, or dropped, skips its remaining roads in one step.
    wire discard = busy && flushing && !none_left;
    wire [7:0] road_read_skip = road_read + {1'b0, remaining};

    wire finish = busy && !ending && !walk_clear && none_left && (flushing || inflight == 5'd0);
    assign buffer_release = end_3 && current_valid;
    assign release_buffer = current_buffer;

    reg        a_valid;
    wire       launch;
    wire       cap_now;
    wire       all_last;

    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            ending <= 1'b0;
            flushing <= 1'b0;
            capped <= 1'b0;
            walk_clear_q <= 1'b0;
            road_read <= 8'd0;
            event_read <= 3'd0;
            p1_valid <= 1'b0;
            p2_valid <= 1'b0;
            end_1 <= 1'b0;
            end_2 <= 1'b0;
            end_3 <= 1'b0;
        end else begin
            walk_clear_q <= start || cap_now;

            if (start) begin
                busy <= 1'b1;
                {current_event, current_bad, current_buffer, current_kept, current_road_overflow}
                    <= event_head[44:7];
                current_valid <= head_valid;
                walk_buffer <= head_buffer;
                flushing <= !head_valid;
                capped <= 1'b0;
                remaining <= event_head[6:0];
                none_left <= event_head[6:0] == 7'd0;
                one_left <= event_head[6:0] == 7'd1;
            end
            if (cap_now) begin
                capped <= 1'b1;
                flushing <= 1'b1;
            end

            if (road_pop) begin
                road_read <= road_read_up;
                remaining <= remaining_down;
                none_left <= one_left;
                one_left <= remaining == 7'd2;
            end else if (discard) begin
                road_read <= road_read_skip;
                remaining <= 7'd0;
                none_left <= 1'b1;
                one_left <= 1'b0;
            end
            p1_valid <= prefetch;
            p2_valid <= p1_valid && !walk_clear;

            end_1 <= finish;
            end_2 <= end_1;
            end_3 <= end_2;
            if (finish) ending <= 1'b1;
            if (end_3) begin
                busy <= 1'b0;
                ending <= 1'b0;
                event_read <= event_read + 3'd1;
            end
        end
    end

    // roads between the FIFO pop and the end of their combinations
    wire [4:0] inflight_up = inflight + 5'd1;
    wire [4:0] inflight_down = inflight - 5'd1;
    always @(posedge clk) begin
        if (rst || walk_clear)
            inflight <= 5'd0;
        else if (prefetch && !retire)
            inflight <= inflight_up;
        else if (retire && !prefetch)
            inflight <= inflight_down;
    end

    // set of a road: sector of the reference layer and the missing layer
    wire [5:0] p2_mask = road_q[59:54];
    wire [7:0] reference_gray = p2_mask[2] ? road_q[25:18] : road_q[34:27];
    reg  [7:0] reference_binary;
    reg  [2:0] missing;
    always @(*) begin
        reference_binary[7] = reference_gray[7];
        for (b = 6; b >= 0; b = b - 1)
            reference_binary[b] = reference_binary[b + 1] ^ reference_gray[b];
        casez (p2_mask)
            6'b?????0: missing = 3'd0;
            6'b????01: missing = 3'd1;
            6'b???011: missing = 3'd2;
            6'b??0111: missing = 3'd3;
            6'b?01111: missing = 3'd4;
            6'b011111: missing = 3'd5;
            default:   missing = 3'd6;
        endcase
    end
    wire [6:0] p2_set = {reference_binary[7:6], reference_binary[4:3], missing};

    // Carry the road's mask and set to the cycle in which the layers' lookups return.
    reg [12:0] info_3, info_4, info_5, info_6, info_7, info_8;
    always @(posedge clk) begin
        info_3 <= {p2_mask, p2_set};
        info_4 <= info_3;
        info_5 <= info_4;
        info_6 <= info_5;
        info_7 <= info_6;
        info_8 <= info_7;
    end

    // Flags of the road, formed as it enters road_info. The road's last combination follows
    // the one in which the highest layer with more than one position is at its second-last
    // position and every layer below it at its last.
    reg  [5:0]  push_zero, push_single, push_wrap, push_empty, push_pick;
    reg  [47:0] push_counts;
    always @(*) begin
        for (c = 0; c < 6; c = c + 1) begin
            push_zero[c] = result_lengths[12*c + 11];
            push_single[c] = result_lengths[12*c + 10];
            push_wrap[c] = result_lengths[12*c + 9];
            push_empty[c] = result_lengths[12*c + 8];
            push_counts[8*c +: 8] = result_lengths[12*c +: 8];
        end
        push_pick[5] = !push_single[5];
        push_pick[4] = !push_single[4] && push_single[5];
        push_pick[3] = !push_single[3] && &push_single[5:4];
        push_pick[2] = !push_single[2] && &push_single[5:3];
        push_pick[1] = !push_single[1] && &push_single[5:2];
        push_pick[0] = !push_single[0] && &push_single[5:1];
    end

    // Roads with their list lengths wait in road_info. An entry is ripe two cycles after its
    // push: only then is the first entry of every list written when the A stage can read
    // it, so the builder never overtakes the walk (the testbench checks every read).
    // entry: {pick, zero road, final at launch, mask, single, wrap_one, empty, set, counts}
    wire [86:0] info_head;
    wire        load_next;
    // The testbench checks that road_info is never empty when the N stage loads.
    /* verilator lint_off UNUSEDSIGNAL */
    wire        info_ready;
    /* verilator lint_on UNUSEDSIGNAL */
    // Drop a result in the cycle after a walk clear. The layers clear their lookups a cycle
    // late, so a road popped six cycles before a cap still returns then and would wait in the
    // A stage until the next event's start.
    reg         walk_clear_1;
    always @(posedge clk)
        walk_clear_1 <= walk_clear;
    wire        info_push = result_valids[0] && !walk_clear_1;
    stub_queue #(.WIDTH(87)) road_info (
        .clk(clk), .clear(rst || walk_clear), .push(info_push),
        .push_data({push_pick, |push_zero, &push_single, info_8[12:7], push_single, push_wrap, push_empty,
                    info_8[6:0], push_counts}),
        .pop(load_next), .head(info_head), .ready(info_ready));

    reg       push_1, push_2, ripe_ready;
    reg [4:0] ripe;
    always @(posedge clk) begin
        if (rst || walk_clear) begin
            push_1 <= 1'b0;
            push_2 <= 1'b0;
            ripe <= 5'd0;
            ripe_ready <= 1'b0;
        end else begin
            push_1 <= info_push;
            push_2 <= push_1;
            if (push_2 && !load_next) begin
                ripe <= ripe + 5'd1;
                ripe_ready <= 1'b1;
            end else if (load_next && !push_2) begin
                ripe <= ripe - 5'd1;
                ripe_ready <= ripe != 5'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Combination builder

    // Each road waits in the two-entry N stage; the A stage steps through its combinations,
    // layer 5 fastest. An absent or empty layer counts as one position. Positions count down
    // from the list length to 1.
    reg [47:0] lengths_next;
    always @(*)
        for (c = 0; c < 6; c = c + 1)
            lengths_next[8*c +: 8] = {info_head[8*c + 1 +: 7], info_head[8*c] || info_head[55 + c]};

    // The N stage holds two roads in two entries that are written and read in turn. An
    // entry's data never depends on the launch, which only moves the read side, so the
    // A stage's loop stays short.
    reg n_valid, n_full, n_write, n_read;
    assign load_next = busy && !walk_clear && ripe_ready && !n_full;

    // entry: {pick, zero road, final at launch, mask, single, wrap_one, set, counts, lengths}
    wire [128:0] n_new = {info_head[86:61], info_head[54:0], lengths_next};
    reg  [128:0] n_entry0, n_entry1;

    always @(posedge clk) begin
        if (rst || walk_clear) begin
            n_write <= 1'b0;
            n_read <= 1'b0;
            n_valid <= 1'b0;
            n_full <= 1'b0;
        end else begin
            if (load_next) n_write <= !n_write;
            if (launch) n_read <= !n_read;
            n_valid <= load_next || (launch ? n_full : n_valid);
            n_full <= load_next ? n_valid && !launch : n_full && !launch;
        end
        if (load_next && !n_write) n_entry0 <= n_new;
        if (load_next && n_write) n_entry1 <= n_new;
    end

    wire [128:0] n_first = n_read ? n_entry1 : n_entry0;
    wire [5:0]  n_pick = n_first[128:123];
    wire        n_zero = n_first[122];
    wire        n_final = n_first[121];
    wire [5:0]  n_mask = n_first[120:115];
    wire [5:0]  n_single = n_first[114:109];
    wire [5:0]  n_wrap_one = n_first[108:103];
    wire [6:0]  n_set = n_first[102:96];
    wire [47:0] n_counts = n_first[95:48];
    wire [47:0] n_lengths = n_first[47:0];

    // A stage. Each layer keeps its position in the list buffer, the positions left before
    // it wraps and flags for the last and the second-last position.
    reg        a_zero, a_final, a_done;
    reg [5:0]  a_mask, a_last, a_penult, a_single, a_wrap_one, a_pick;
    reg [6:0]  a_set;
    reg [47:0] a_remain, a_wrap;
    reg [53:0] a_base, next_base;

    // A layer steps when every faster layer is at its last position. This carry is a
    // register, loaded with the last-position flags, so the clock enables of the six
    // layers do not chain through each other.
    reg [5:0] carry, last_after, carry_after, carry_launch;
    always @(*) begin
        for (e = 0; e < 6; e = e + 1)
            last_after[e] = carry[e] ? (a_last[e] ? a_single[e] : a_penult[e]) : a_last[e];
        carry_after[5] = 1'b1;
        carry_launch[5] = 1'b1;
        for (e = 4; e >= 0; e = e - 1) begin
            carry_after[e] = carry_after[e + 1] && last_after[e + 1];
            carry_launch[e] = carry_launch[e + 1] && n_single[e + 1];
        end
    end
    assign all_last = a_final;
    wire done_next = |(a_penult & a_pick) && &(a_last | a_pick);

    wire emit = a_valid && !a_zero && !capped;
    wire advance = a_valid && !capped;
    assign retire = advance && a_done;
    assign launch = n_valid && (!a_valid || retire);
    reg  last_number;
    assign cap_now = emit && last_number;

    always @(posedge clk) begin
        if (rst || walk_clear) begin
            a_valid <= 1'b0;
        end else if (launch) begin
            a_valid <= 1'b1;
        end else if (retire) begin
            a_valid <= 1'b0;
        end
    end

    // Launch fans out to some 300 registers across the centre, so each group below takes it
    // from its own copy of the four flags it is made of. The copies load the same next values
    // as the flags.
    localparam GROUPS = 6;
    wire n_valid_next = !(rst || walk_clear) && (load_next || (launch ? n_full : n_valid));
    wire a_valid_next = !(rst || walk_clear) && (launch || a_valid && !retire);
    wire capped_next = !rst && (cap_now || capped && !start);
    wire a_done_next = launch ? n_zero || n_final : advance ? done_next : a_done;

    wire [GROUPS-1:0] n_valid_copy, a_valid_copy, capped_copy, a_done_copy;
    wire [GROUPS-1:0] advance_copy = a_valid_copy & ~capped_copy;
    wire [GROUPS-1:0] launch_copy = n_valid_copy & (~a_valid_copy | advance_copy & a_done_copy);

    genvar copy;
    generate
        for (copy = 0; copy < GROUPS; copy = copy + 1) begin : launch_flags
            stub_copy #(.WIDTH(4)) flags (
                .clk (clk),
                .d   ({n_valid_next, a_valid_next, capped_next, a_done_next}),
                .q   ({n_valid_copy[copy], a_valid_copy[copy], capped_copy[copy], a_done_copy[copy]})
            );
        end
    endgenerate

    // road flags
    always @(posedge clk) begin
        if (launch_copy[0]) begin
            a_zero <= n_zero;
            a_final <= n_final;
            a_done <= n_zero || n_final;
            a_pick <= n_pick;
            a_mask <= n_mask;
            a_set <= n_set;
            a_counts <= n_counts;
        end else if (advance_copy[0]) begin
            a_final <= done_next;
            a_done <= done_next;
        end
    end

    // positions left and the flags for the last and second-last position
    always @(posedge clk) begin
        if (launch_copy[1]) begin
            a_last <= n_single;
            carry <= carry_launch;
            a_single <= n_single;
            a_penult <= n_wrap_one;
            a_wrap_one <= n_wrap_one;
            a_wrap <= n_lengths;
        end else if (advance_copy[1]) begin
            a_last <= last_after;
            carry <= carry_after;
            for (g = 0; g < 6; g = g + 1)
                if (carry[g])
                    a_penult[g] <= a_last[g] ? a_wrap_one[g] : a_remain[8*g +: 8] == 8'd3;
        end
    end

    always @(posedge clk) begin
        if (launch_copy[2])
            a_remain <= n_lengths;
        else if (advance_copy[2])
            for (r = 0; r < 6; r = r + 1)
                if (carry[r])
                    a_remain[8*r +: 8] <= a_last[r] ? a_wrap[8*r +: 8] : a_remain[8*r +: 8] - 8'd1;
    end

    // list-buffer positions
    always @(posedge clk) begin
        if (launch_copy[3])
            a_position <= next_base;
        else if (advance_copy[3])
            for (p = 0; p < 6; p = p + 1)
                if (carry[p])
                    a_position[9*p +: 9] <= a_last[p] ? a_base[9*p +: 9] : a_position[9*p +: 9] + 9'd1;
    end

    always @(posedge clk)
        if (launch_copy[4])
            a_base <= next_base;

    // A road's lists start in each layer's list buffer where the lists of the road launched
    // before it end.
    always @(posedge clk) begin
        if (rst || walk_clear)
            next_base <= 54'd0;
        else if (launch_copy[5])
            for (h = 0; h < 6; h = h + 1)
                next_base[9*h +: 9] <= next_base[9*h +: 9] + {1'b0, n_counts[8*h +: 8]};
    end

    // count combinations; past the 256th the rest of the event is dropped
    always @(posedge clk) begin
        if (rst || start) begin
            comb_number <= 9'd0;
            last_number <= 1'b0;
            overflow <= 1'b0;
        end else begin
            if (emit) begin
                comb_number <= comb_number + 9'd1;
                last_number <= comb_number == 9'd254;
            end
            if (cap_now && (!all_last || inflight > 5'd1 || !none_left)) overflow <= 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Output, three cycles behind the list buffer address

    reg        d1_valid, d2_valid, d3_valid;
    reg [5:0]  d1_mask, d2_mask, d3_mask;
    reg [6:0]  d1_set, d2_set, d3_set;
    reg [7:0]  d1_number, d2_number, d3_number;

    always @(posedge clk) begin
        if (rst) begin
            d1_valid <= 1'b0;
            d2_valid <= 1'b0;
            d3_valid <= 1'b0;
            comb_valid <= 1'b0;
            comb_end <= 1'b0;
        end else begin
            d1_valid <= emit;
            d2_valid <= d1_valid;
            d3_valid <= d2_valid;
            comb_valid <= d3_valid;
            comb_end <= end_3;
        end
        d1_mask <= a_mask;
        d1_set <= a_set;
        d1_number <= comb_number[7:0];
        d2_mask <= d1_mask;
        d2_set <= d1_set;
        d2_number <= d1_number;
        d3_mask <= d2_mask;
        d3_set <= d2_set;
        d3_number <= d2_number;
    end

    always @(posedge clk) begin
        for (q = 0; q < 6; q = q + 1) begin
            comb_data[22*q +: 22] <= d3_mask[q] ? z_datas[29*q +: 22] : 22'd0;
            comb_data[132 + 7*q +: 7] <= d3_mask[q] ? z_datas[29*q + 22 +: 7] : 7'd0;
        end
        comb_data[179:174] <= d3_mask;
        comb_data[186:180] <= d3_set;
        comb_data[194:187] <= d3_number;
        if (end_3) begin
            comb_event <= current_event;
            comb_bad <= current_bad;
            comb_roads <= current_kept;
            comb_road_overflow <= current_road_overflow;
            comb_count <= comb_number;
            comb_overflow <= overflow;
        end
    end

endmodule
