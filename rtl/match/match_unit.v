// Pattern match unit
`default_nettype none

module match_unit #(
    parameter INIT_PREFIX = "data/bank_e"
) (
    input  wire         clk,
    input  wire         rst,

    input  wire [5:0]   hit_valid,
    input  wire [47:0]  hit_gray,
    input  wire         close_valid,
    input  wire [15:0]  close_event,
    input  wire [11:0]  close_bad,
    input  wire [1:0]   close_buffer,

    output reg          road_valid,
    output reg  [79:0]  road_data,
    output reg          road_end,
    output reg  [15:0]  road_event,
    output reg  [11:0]  road_bad,
    output reg  [1:0]   road_buffer,
    output reg  [6:0]   road_kept,
    output reg          road_overflow,

    input  wire         bank_write,
    input  wire [13:0]  bank_address,
    input  wire [53:0]  bank_data
);

    localparam ADDRESSES = 448;

    // Register the inputs. Transfers during reset are dropped here, so the
    // first cycle after reset is accepted like any other.
    reg         rst_q;
    reg         close_take;
    reg  [29:0] close_descriptor;
    reg         bank_take;
    reg  [13:0] bank_index;
    reg  [53:0] bank_word;
    wire        snapshot_busy_next;
    wire        event_full_next;
    reg         snapshot_free, snapshot_taken;

    always @(posedge clk) begin
        rst_q <= rst;
        close_take <= close_valid && !rst;
        close_descriptor <= {close_event, close_bad, close_buffer};
        bank_take <= bank_write && !rst;
        bank_index <= bank_address;
        bank_word <= bank_data;
    end

    // Build the hit bitmap in two LUT RAM banks per layer, 16 rows of 16
    // bits at g[5:2]. One bank fills while the other holds the closed event
    // until its words are broadcast, and the banks swap when a close takes
    // the snapshot. Flags in registers mark the rows written since the fill
    // bank was cleared, so a clear takes one cycle and never waits for the
    // RAM, and a row without its flag reads as zero. Row w is broadcast word
    // w, so the load reads the snapshot bank at tap_index.
    reg  [3:0]  tap_index;
    wire [95:0] broadcast_word;
    wire        snapshot_free_next = !snapshot_busy_next && !event_full_next && !(close_valid && !rst);
    wire        take = close_valid && !rst && snapshot_free;
    genvar l;

    generate
        for (l = 0; l < 6; l = l + 1) begin : layer
            reg         hit_take, clear, bank, free;
            reg  [3:0]  row_address, tap;
            reg  [15:0] row_hit, bit_hit;
            reg  [15:0] filled, held;
            wire [15:0] row0, row1;

            // Decide the swap from this layer's copy of the free flag, to
            // keep one register from driving all six layers
            wire        swap = close_valid && !rst && free;

            // Keep the input and bank registers once per layer. The keep
            // attribute stops Yosys from merging the copies again. The row and
            // the bit are also registered one-hot for the write below.
            (* keep *)
            always @(posedge clk) begin
                hit_take <= hit_valid[l] && !rst;
                row_address <= hit_gray[8 * l + 2 +: 4];
                row_hit <= 16'd1 << hit_gray[8 * l + 2 +: 4];
                bit_hit <= 16'd1 << {hit_gray[8 * l + 6 +: 2], hit_gray[8 * l +: 2]};
                clear <= close_valid || rst;
                free <= snapshot_free_next;
                bank <= rst ? 1'b0 : bank ^ swap;
                tap <= swap ? 4'd0 : tap + 4'd1;
            end

            // Set the hit bit in its row
            wire        write = hit_take && !clear;
            wire [7:0]  old_pair;
            wire        old_low, old_high;
            wire [15:0] next0, next1;
            genvar p, j;

`ifdef SYNTHESIS
            // Instantiate the row flag lookup and the merge as LUT4 cells, so
            // the write data is three LUT levels deep. Left to itself, abc
            // shares the last OR of the flag lookup among the 32 write data
            // bits and makes it four.
            for (p = 0; p < 8; p = p + 1) begin : pair
                LUT4 #(.INIT(16'hF888)) lookup (
                    .A(row_hit[2 * p]), .B(filled[2 * p]),
                    .C(row_hit[2 * p + 1]), .D(filled[2 * p + 1]),
                    .Z(old_pair[p])
                );
            end

            LUT4 #(.INIT(16'hFFFE)) low (
                .A(old_pair[0]), .B(old_pair[1]), .C(old_pair[2]), .D(old_pair[3]), .Z(old_low)
            );

            LUT4 #(.INIT(16'hFFFE)) high (
                .A(old_pair[4]), .B(old_pair[5]), .C(old_pair[6]), .D(old_pair[7]), .Z(old_high)
            );

            for (j = 0; j < 16; j = j + 1) begin : merge
                LUT4 #(.INIT(16'hFFE0)) bank0 (
                    .A(old_low), .B(old_high), .C(row0[j]), .D(bit_hit[j]), .Z(next0[j])
                );

                LUT4 #(.INIT(16'hFFE0)) bank1 (
                    .A(old_low), .B(old_high), .C(row1[j]), .D(bit_hit[j]), .Z(next1[j])
                );
            end
`else
            for (p = 0; p < 8; p = p + 1) begin : pair
                assign old_pair[p] = row_hit[2 * p] && filled[2 * p] || row_hit[2 * p + 1] && filled[2 * p + 1];
            end

            assign old_low = old_pair[3:0] != 4'd0;
            assign old_high = old_pair[7:4] != 4'd0;

            for (j = 0; j < 16; j = j + 1) begin : merge
                assign next0[j] = (old_low || old_high) && row0[j] || bit_hit[j];
                assign next1[j] = (old_low || old_high) && row1[j] || bit_hit[j];
            end
`endif

            match_lutram fill0 (
                .clk(clk),
                .write(write && !bank),
                .write_address(row_address),
                .write_data(next0),
                .read_address(bank ? tap : row_address),
                .read_data(row0)
            );

            match_lutram fill1 (
                .clk(clk),
                .write(write && bank),
                .write_address(row_address),
                .write_data(next1),
                .read_address(bank ? row_address : tap),
                .read_data(row1)
            );

            // Track the written rows. The snapshot's flags turn with the
            // tap, so the flag of the row being read is always held[0].
            always @(posedge clk) begin
                if (clear)
                    filled <= 16'd0;
                else if (write)
                    filled <= filled | row_hit;

                if (swap && clear)
                    held <= 16'd0;
                else if (swap)
                    held <= write ? filled | row_hit : filled;
                else
                    held <= {held[0], held[15:1]};
            end

            // Read the snapshot bank
            assign broadcast_word[16 * l +: 16] = !held[0] ? 16'd0 : bank ? row0 : row1;
        end
    endgenerate

    always @(posedge clk)
        tap_index <= take ? 4'd0 : tap_index + 4'd1;

    // Decide a cycle ahead whether a close may take the snapshot: it must be
    // free, the event queue must have room, and no close may precede it in
    // the cycle before. The last rule keeps the decision to one register.
    always @(posedge clk) begin
        snapshot_free <= snapshot_free_next;
        snapshot_taken <= take;
    end

    // Event queue, in close order. The occupancy is kept as a thermometer
    // code, so the flags of the next cycle need no adder. The dropped flags
    // are kept in flip-flops and the head's flag in its own register,
    // because the sequencer's start decision cannot wait for a LUT RAM read.
    reg  [29:0] event_queue [0:3];
    reg  [3:0]  event_dropped;
    reg         first_dropped;
    reg  [1:0]  event_head, event_tail;
    reg  [3:0]  event_fill;
    reg         snapshot_busy;
    wire [29:0] event_first = event_queue[event_head];
    wire        event_push = close_take && !event_fill[3];
    wire [1:0]  event_second = event_head + 2'd1;
    reg         event_pop;

    always @(posedge clk) begin
        if (event_push) begin
            event_queue[event_tail] <= close_descriptor;
            event_dropped[event_tail] <= !snapshot_taken;
        end

        if (event_pop)
            first_dropped <= event_push && event_tail == event_second ? !snapshot_taken
                                                                      : event_dropped[event_second];
        else if (event_push && !event_fill[0])
            first_dropped <= !snapshot_taken;
    end

    // Sequencer state
    wire        slot_push;
    reg         idle, loading, sweeping, last_load;
    reg  [3:0]  load_count;
    reg  [8:0]  sweep_address;
    reg         sweep_done;
    reg  [4:0]  hold;
    reg         hold_zero;
    reg  [7:0]  sweep_tags;
    reg         tags_clear;

    reg         cmd_load, cmd_sweep, cmd_slot;
    reg  [8:0]  cmd_address;
    reg  [95:0] cmd_data, load_word;

    reg         marker_slot, marker_end;
    reg         end_pending;
    reg  [31:0] marker_fired;
    reg  [5:0]  marker_count;
    reg  [8:0]  marker_address;
    reg  [37:0] marker_summary;

    // Slot queue
    reg  [46:0] slot_queue [0:15];
    reg  [3:0]  slot_head, slot_tail;
    reg  [4:0]  slot_count;
    reg         slot_ready;
    wire [46:0] slot_first = slot_queue[slot_head];
    wire [46:0] slot_entry;

    always @(posedge clk)
        if (slot_push)
            slot_queue[slot_tail] <= slot_entry;

    // Collector state
    reg  [6:0]  room;
    reg         overflow;

    // The state, the hold and queue tests and the last load are all kept in
    // registers, so the issue decision is one LUT deep.
    wire sweep_idle = !cmd_sweep && tags_clear && !slot_ready && hold_zero;

    // Decide the next command. An empty event queue means that the sequencer
    // is idle and the snapshot free, so a close then starts the load at once.
    wire event_ready = event_fill[0] && !event_pop;
    wire start_bypass = !event_fill[0] && close_take;
    wire start_load = idle && event_ready && !first_dropped;
    wire start_dropped = idle && event_ready && first_dropped && !end_pending && !marker_end;
    wire issue_slot = sweeping && hold_zero && slot_ready;
    wire issue_sweep = sweeping && hold_zero && !slot_ready && !sweep_done;
    wire issue_end = sweeping && sweep_done && sweep_idle;
    wire start = start_bypass || start_load;

    wire       event_pop_next = !rst_q && (start_dropped || issue_end);
    assign     event_full_next = !rst_q && !event_pop && (event_fill[3] || (close_take && event_fill[2]));

    // Sequence loads, sweep addresses and readout slots
    always @(posedge clk) begin
        idle <= rst_q || (!start && !last_load && (idle || issue_end));
        loading <= !rst_q && (start || (loading && !last_load && !issue_end));
        sweeping <= !rst_q && !start && (last_load || (sweeping && !issue_end));
        last_load <= !rst_q && loading && load_count == 4'd14;
        load_count <= rst_q ? 4'd0 : start || loading ? load_count + 4'd1 : load_count;

        cmd_load <= !rst_q && (start_bypass || start_load || loading);
        cmd_sweep <= !rst_q && issue_sweep;
        cmd_slot <= !rst_q && issue_slot;
        cmd_address <= issue_slot ? slot_first[46:38]
                     : issue_sweep ? sweep_address
                     : {5'd0, tap_index};
        cmd_data <= broadcast_word;

        marker_slot <= !rst_q && issue_slot;
        {marker_address, marker_fired, marker_count} <= slot_first;
        marker_end <= event_pop_next;
        marker_summary <= start_dropped ? {event_first, 7'd0, 1'b1}
                                        : {event_first, 7'd64 - room, overflow};
        event_pop <= event_pop_next;

        if (last_load) begin
            sweep_address <= 9'd0;
            sweep_done <= 1'b0;
        end else if (issue_sweep) begin
            sweep_address <= sweep_address + 9'd1;
            sweep_done <= sweep_address == ADDRESSES - 1;
        end

        if (rst_q) begin
            hold <= 5'd0;
            hold_zero <= 1'b1;
        end else if (issue_slot) begin
            hold <= slot_first[4:0] - 5'd1;
            hold_zero <= slot_first[4:0] == 5'd1;
        end else if (sweeping && !hold_zero) begin
            hold <= hold - 5'd1;
            hold_zero <= hold == 5'd1;
        end
    end

    // Hold the load word one more cycle. The groups stage it once and feed
    // the RAMs directly, while the engines' write strobes take two stages.
    always @(posedge clk)
        load_word <= cmd_data;

    // Track the event queue and the snapshot
    always @(posedge clk) begin
        if (event_push)
            event_tail <= event_tail + 2'd1;
        if (event_pop)
            event_head <= event_head + 2'd1;
        if (rst_q)
            event_fill <= 4'd0;
        else if (event_push && !event_pop)
            event_fill <= {event_fill[2:0], 1'b1};
        else if (event_pop && !event_push)
            event_fill <= {1'b0, event_fill[3:1]};
        snapshot_busy <= snapshot_busy_next;

        if (rst_q) begin
            event_head <= 2'd0;
            event_tail <= 2'd0;
        end
    end

    // The snapshot is busy from the close that takes it until its last word
    // is loaded.
    assign snapshot_busy_next = rst_q ? 1'b0
                              : snapshot_taken ? 1'b1
                              : last_load ? 1'b0
                              : snapshot_busy;

    // Engine groups
    reg  [31:0] pull_lanes;
    wire [31:0] group_fired;
    wire [3:0]  group_any;
    wire [15:0] group_count;
    wire [239:0] group_road;
    genvar i;

    generate
        for (i = 0; i < 4; i = i + 1) begin : group
            match_group #(
                .GROUP(i),
                .INIT_PREFIX(INIT_PREFIX)
            ) unit (
                .clk(clk),
                .cmd_load(cmd_load),
                .cmd_slot(cmd_slot),
                .cmd_address(cmd_address),
                .load_data(load_word),
                .bank_write(bank_take),
                .bank_address(bank_index),
                .bank_data(bank_word),
                .pull_lanes(pull_lanes[8 * i +: 8]),
                .fired(group_fired[8 * i +: 8]),
                .fired_any(group_any[i]),
                .fired_count(group_count[4 * i +: 4]),
                .road(group_road[60 * i +: 60])
            );
        end
    endgenerate

    // Follow sweep addresses to the collector
    always @(posedge clk) begin
        sweep_tags <= rst_q ? 8'd0 : {sweep_tags[6:0], cmd_sweep};
        tags_clear <= rst_q || {sweep_tags[6:0], cmd_sweep} == 8'd0;
    end

    // Sum the fired counts as two pairs
    reg  [31:0] fired;
    reg  [5:0]  fired_sum;
    reg  [8:0]  rank_address;
    reg         fired_any;
    wire [4:0]  pair_low = {1'b0, group_count[3:0]} + {1'b0, group_count[7:4]};
    wire [4:0]  pair_high = {1'b0, group_count[11:8]} + {1'b0, group_count[15:12]};

    always @(posedge clk) begin
        fired <= group_fired;
        fired_any <= group_any != 4'd0;
        fired_sum <= {1'b0, pair_low} + {1'b0, pair_high};
    end

    // Rank roads and queue the readout slots. One subtraction gives both the
    // kept count and the room left.
    wire [7:0] room_left = {1'b0, room} - {2'd0, fired_sum};
    wire       short = room_left[7];
    wire [5:0] kept = short ? room[5:0] : fired_sum;

    // A slot is needed when a road fired and room is left, which is known
    // without the subtraction.
    reg room_full;

    assign slot_push = sweep_tags[7] && fired_any && !room_full && !rst_q;
    assign slot_entry = {rank_address, fired, kept};

    always @(posedge clk) begin
        if (sweep_tags[7]) begin
            room <= short ? 7'd0 : room_left[6:0];
            room_full <= short || room_left[6:0] == 7'd0;
            overflow <= overflow || short;
            rank_address <= rank_address + 9'd1;
        end
        if (marker_end || rst_q) begin
            room <= 7'd64;
            room_full <= 1'b0;
            overflow <= 1'b0;
            rank_address <= 9'd0;
        end
    end

    always @(posedge clk) begin
        if (slot_push)
            slot_tail <= slot_tail + 4'd1;
        if (issue_slot)
            slot_head <= slot_head + 4'd1;
        slot_count <= slot_count + {4'd0, slot_push} - {4'd0, issue_slot};
        slot_ready <= slot_push || slot_count[4:1] != 4'd0 || (slot_ready && !issue_slot);
        if (rst_q) begin
            slot_head <= 4'd0;
            slot_tail <= 4'd0;
            slot_count <= 5'd0;
            slot_ready <= 1'b0;
        end
    end

    // Delay the slot markers until the engines' latches are loaded
    reg  [2:0]  delay_slot;
    reg  [31:0] delay_fired [0:2];
    reg  [5:0]  delay_count [0:2];
    reg  [8:0]  delay_address [0:2];

    always @(posedge clk) begin
        delay_slot <= rst_q ? 3'd0 : {delay_slot[1:0], marker_slot};
        delay_fired[0] <= marker_fired;
        delay_count[0] <= marker_count;
        delay_address[0] <= marker_address;
        delay_fired[1] <= delay_fired[0];
        delay_count[1] <= delay_count[0];
        delay_address[1] <= delay_address[0];
        delay_fired[2] <= delay_fired[1];
        delay_count[2] <= delay_count[1];
        delay_address[2] <= delay_address[1];
    end

    // Pull the kept roads in bank order, one per cycle. The select goes out
    // one-hot, so no priority encoder sits in the loop, and the road index is
    // encoded a cycle later. Each group's eight lanes are searched alone and
    // the lowest group with lanes left is taken, which keeps a 32-bit carry
    // chain out of the loop.
    reg  [31:0] remaining;
    reg  [3:0]  group_left;
    reg  [5:0]  pulls;
    reg         pulling;
    reg  [8:0]  pull_address;
    reg  [5:0]  rank;
    reg  [37:0] end_summary;
    reg         meta_valid, meta_end;
    reg  [31:0] meta_lanes;
    reg  [14:0] meta_address_rank;
    reg  [37:0] meta_summary;

    reg  [3:0]  group_pick, group_more;
    reg  [31:0] lowest, rest;
    reg         lower, seen;
    integer g, b, h;

    // Find the lowest lane and the lanes left after it
    always @* begin
        lower = 1'b0;
        for (g = 0; g < 4; g = g + 1) begin
            group_pick[g] = group_left[g] && !lower;
            lower = lower || group_left[g];
            seen = 1'b0;
            for (b = 0; b < 8; b = b + 1) begin
                lowest[8 * g + b] = group_pick[g] && remaining[8 * g + b] && !seen;
                rest[8 * g + b] = remaining[8 * g + b] && seen;
                seen = seen || remaining[8 * g + b];
            end
            group_more[g] = rest[8 * g +: 8] != 8'd0;
        end
    end

    // An end marker skips the slot delay but waits behind every slot and
    // pull still in flight, so road_end always follows the event's last road.
    wire end_go = end_pending && !pulling && delay_slot == 3'd0;

    always @(posedge clk) begin
        if (delay_slot[2]) begin
            remaining <= delay_fired[2];
            for (h = 0; h < 4; h = h + 1)
                group_left[h] <= delay_fired[2][8 * h +: 8] != 8'd0;
            pulls <= delay_count[2];
            pulling <= delay_count[2] != 6'd0;
            pull_address <= delay_address[2];
        end else if (pulling) begin
            for (h = 0; h < 4; h = h + 1)
                if (group_pick[h]) begin
                    remaining[8 * h +: 8] <= rest[8 * h +: 8];
                    group_left[h] <= group_more[h];
                end
            pulls <= pulls - 6'd1;
            pulling <= pulls != 6'd1;
        end

        if (marker_end) begin
            end_pending <= 1'b1;
            end_summary <= marker_summary;
        end else if (end_go)
            end_pending <= 1'b0;

        pull_lanes <= pulling ? lowest : 32'd0;
        meta_valid <= pulling;
        meta_end <= end_go;
        meta_lanes <= lowest;
        meta_address_rank <= {pull_address, rank};
        meta_summary <= end_summary;
        if (pulling)
            rank <= rank + 6'd1;
        if (end_go)
            rank <= 6'd0;

        if (rst_q) begin
            pulls <= 6'd0;
            pulling <= 1'b0;
            end_pending <= 1'b0;
            pull_lanes <= 32'd0;
            meta_valid <= 1'b0;
            meta_end <= 1'b0;
            rank <= 6'd0;
        end
    end

    // Encode the pulled lane
    reg  [4:0]  meta_lane;
    integer j;

    always @* begin
        meta_lane = 5'd0;
        for (j = 0; j < 32; j = j + 1)
            if (meta_lanes[j])
                meta_lane = meta_lane | j[4:0];
    end

    // Align the road fields with the road bus
    reg  [2:0]  align_valid, align_end;
    reg  [19:0] align_road [0:2];
    reg  [37:0] align_summary [0:2];

    always @(posedge clk) begin
        align_valid <= rst_q ? 3'd0 : {align_valid[1:0], meta_valid};
        align_end <= rst_q ? 3'd0 : {align_end[1:0], meta_end};
        align_road[0] <= {meta_address_rank[14:6], meta_lane, meta_address_rank[5:0]};
        align_summary[0] <= meta_summary;
        align_road[1] <= align_road[0];
        align_summary[1] <= align_summary[0];
        align_road[2] <= align_road[1];
        align_summary[2] <= align_summary[1];
    end

    // Merge the groups' road buses
    reg  [59:0] road_word;

    always @(posedge clk)
        road_word <= group_road[59:0] | group_road[119:60] | group_road[179:120] | group_road[239:180];

    // Drive the outputs
    always @(posedge clk) begin
        road_valid <= align_valid[2];
        road_data <= {road_word, align_road[2]};
        road_end <= align_end[2];
        if (align_end[2])
            {road_event, road_bad, road_buffer, road_kept, road_overflow} <= align_summary[2];
        if (rst_q) begin
            road_valid <= 1'b0;
            road_end <= 1'b0;
            {road_event, road_bad, road_buffer, road_kept, road_overflow} <= 38'd0;
        end
    end

endmodule

`default_nettype wire
