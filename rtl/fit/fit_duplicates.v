// Duplicate removal over the kept-track list
`default_nettype none

module fit_duplicates (
    input  wire        clk,
    input  wire        rst,
    input  wire [2:0]  cfg_dup_share,

    input  wire        item_candidate,
    input  wire        item_end,
    input  wire [41:0] item_stubs,
    input  wire [5:0]  item_mask,
    input  wire [19:0] item_chi2,
    input  wire [63:0] item_word,
    input  wire [45:0] item_descriptor,

    output reg         track_write,
    output reg  [8:0]  track_address,
    output reg  [63:0] track_data,

    output reg         done_valid,
    output reg  [2:0]  done_bank,
    output reg  [45:0] done_descriptor,
    output reg  [47:0] done_filled,
    output reg  [5:0]  done_count,
    output reg         done_overflow
);

    // Hold the sharing setting beside the compare, away from the register file
    (* keep *) reg [2:0] share;
    always @(posedge clk)
        share <= cfg_dup_share;

    localparam SLOTS = 48;

    // An absent layer is stored as 8'h00 and compared as 8'h7f, so it never
    // shared_layers and a plain equality of the keys counts the shared layers.
    function [47:0] stored_key;
        input [41:0] stubs;
        input [5:0]  mask;
        integer l;
        for (l = 0; l < 6; l = l + 1)
            stored_key[8 * l +: 8] = mask[l] ? {1'b1, stubs[7 * l +: 7]} : 8'h00;
    endfunction

    function [47:0] probe_key;
        input [41:0] stubs;
        input [5:0]  mask;
        integer l;
        for (l = 0; l < 6; l = l + 1)
            probe_key[8 * l +: 8] = mask[l] ? {1'b1, stubs[7 * l +: 7]} : 8'h7f;
    endfunction

    function [5:0] shared_layers;
        input [47:0] probe;
        input [47:0] stored;
        integer l;
        for (l = 0; l < 6; l = l + 1)
            shared_layers[l] = probe[8 * l +: 8] == stored[8 * l +: 8];
    endfunction

    // count the shared layers in two halves of three
    function [3:0] halves;
        input [5:0] layers;
        halves = {{1'b0, layers[3]} + {1'b0, layers[4]} + {1'b0, layers[5]},
                  {1'b0, layers[0]} + {1'b0, layers[1]} + {1'b0, layers[2]}};
    endfunction

    function enough;
        input [3:0] counts;
        input [2:0] threshold;
        enough = {1'b0, counts[3:2]} + {1'b0, counts[1:0]} >= threshold;
    endfunction

    function [5:0] encode;
        input [SLOTS-1:0] onehot;
        integer i;
        begin
            encode = 6'd0;
            for (i = 0; i < SLOTS; i = i + 1)
                if (onehot[i])
                    encode = encode | i[5:0];
        end
    endfunction

    function [3:0] count_byte;
        input [7:0] bits;
        integer i;
        begin
            count_byte = 4'd0;
            for (i = 0; i < 8; i = i + 1)
                count_byte = count_byte + {3'd0, bits[i]};
        end
    endfunction

    // Slot contents. A take-over is written into every slot of its set, so
    // an emptied slot holds a copy of the track that emptied it.
    reg [47:0] slot_key  [0:SLOTS-1];
    reg [19:0] slot_chi2 [0:SLOTS-1];

    // Decision state, written in stage 3. used is a thermometer of the slots
    // taken by new tracks in this event, and set_4 and set_5 are the slot sets
    // of the candidates in stages 4 and 5 (empty unless kept).
    reg [SLOTS-1:0] used, next_slot;
    reg [SLOTS-1:0] set_4, set_5;
    reg             take_4, new_4, kept_4, kept_5;

    // carry the candidates down the stages
    reg [5:0]  stage_candidate, stage_end;
    reg [2:0]  stage_epoch [0:5];
    reg [47:0] stage_key   [0:3];
    reg [19:0] stage_chi2  [0:3];
    reg [2:0]  epoch;
    integer k;

    always @(posedge clk) begin
        stage_key[0]   <= stored_key(item_stubs, item_mask);
        stage_chi2[0]  <= item_chi2;
        stage_epoch[0] <= epoch;
        for (k = 1; k <= 3; k = k + 1) begin
            stage_key[k]  <= stage_key[k - 1];
            stage_chi2[k] <= stage_chi2[k - 1];
        end
        for (k = 1; k <= 5; k = k + 1)
            stage_epoch[k] <= stage_epoch[k - 1];
        if (rst) begin
            stage_candidate <= 6'd0;
            stage_end       <= 6'd0;
            epoch           <= 3'd0;
        end else begin
            stage_candidate <= {stage_candidate[4:0], item_candidate};
            stage_end       <= {stage_end[4:0], item_end};
            if (item_end)
                epoch <= epoch + 3'd1;
        end
    end

    // word and descriptor wait in a ring until stage 5
    reg [109:0] ring [0:15];
    reg [3:0]   ring_pointer, ring_read;
    reg [109:0] ring_out;

    always @(posedge clk) begin
        if (rst) begin
            ring_pointer <= 4'd0;
            ring_read    <= 4'd11;
        end else begin
            ring_pointer <= ring_pointer + 4'd1;
            ring_read    <= ring_read + 4'd1;
        end
        ring[ring_pointer] <= {item_word, item_descriptor};
        ring_out <= ring[ring_read];
    end

    // Copies of stage 0 for each quarter of the slots, to cut the fanout.
    // Each copy loads on another condition, because Yosys merges identical
    // registers. The contents of a cycle without a candidate are not used.
    reg [47:0] quarter_key  [0:3];
    reg [19:0] quarter_chi2 [0:3];

    always @(posedge clk) begin
        if (item_candidate)
            {quarter_key[0], quarter_chi2[0]} <= {probe_key(item_stubs, item_mask), item_chi2};
        if (item_candidate || item_end)
            {quarter_key[1], quarter_chi2[1]} <= {probe_key(item_stubs, item_mask), item_chi2};
        if (item_candidate || rst)
            {quarter_key[2], quarter_chi2[2]} <= {probe_key(item_stubs, item_mask), item_chi2};
        if (item_candidate || !item_end)
            {quarter_key[3], quarter_chi2[3]} <= {probe_key(item_stubs, item_mask), item_chi2};
    end

    // Stage 0: count shared layers with every slot. The layer matches and
    // their 2-bit pieces are kept nets, because ABC otherwise chains the
    // 8-bit equality to four LUT levels and merges it into the count. The
    // χ² test is written as candidate >= kept, because Yosys builds kept <=
    // candidate from the carry chain and a 20-bit equality, about 15 LUTs
    // more a slot.
    (* keep *) wire [24*SLOTS-1:0] slot_pieces;
    (* keep *) wire [6*SLOTS-1:0]  slot_match;
    genvar z, u;

    generate
        for (z = 0; z < SLOTS; z = z + 1) begin : slot_compare
            for (u = 0; u < 24; u = u + 1) begin : piece
                assign slot_pieces[24 * z + u] = quarter_key[z / 12][2 * u +: 2] == slot_key[z][2 * u +: 2];
            end
            for (u = 0; u < 6; u = u + 1) begin : layer
                assign slot_match[6 * z + u] = &slot_pieces[24 * z + 4 * u +: 4];
            end
        end
    endgenerate

    // A slot is live when a new track of this event has taken it. An end
    // marker up to three ahead has not cleared used yet (that happens in its
    // stage 3), so every slot is ignored then.
    reg [4*SLOTS-1:0] slot_half;
    reg [SLOTS-1:0]   slot_live, slot_beatable;
    reg               fresh;
    integer n;

    always @(*)
        fresh = stage_end[1] || stage_end[2] || stage_end[3];

    always @(posedge clk)
        for (n = 0; n < SLOTS; n = n + 1) begin
            slot_half[4 * n +: 4] <= halves(slot_match[6 * n +: 6]);
            slot_live[n]          <= used[n] && !fresh;
            slot_beatable[n]      <= used[n] && !fresh && quarter_chi2[n / 12] >= slot_chi2[n];
        end

    // The four candidates in flight, whose writes the slots do not hold yet,
    // are compared with the arriving item a cycle before stage 0, so that
    // their flags are registers when they fan out to the slots in stage 1.
    (* keep *) wire [23:0] direct_match;
    wire [47:0] item_key = probe_key(item_stubs, item_mask);

    generate
        for (z = 1; z <= 4; z = z + 1) begin : direct_compare
            assign direct_match[6 * (z - 1) +: 6] = shared_layers(item_key, stage_key[z - 1]);
        end
    endgenerate

    reg [15:0] direct_half;
    reg [4:1]  direct_lower, direct_same, direct_dup, direct_beaten;
    integer d;

    always @(posedge clk) begin
        for (d = 1; d <= 4; d = d + 1) begin
            direct_half[4 * (d - 1) +: 4] <= halves(direct_match[6 * (d - 1) +: 6]);
            direct_lower[d]  <= item_chi2 >= stage_chi2[d - 1];
            direct_same[d]   <= stage_candidate[d - 1] && stage_epoch[d - 1] == epoch;
            direct_dup[d]    <= direct_same[d] && enough(direct_half[4 * (d - 1) +: 4], share);
            direct_beaten[d] <= direct_same[d] && enough(direct_half[4 * (d - 1) +: 4], share)
                             && direct_lower[d];
        end
    end

    // Stage 1: duplicate and beaten flags. A slot written by the candidate
    // three or four ahead takes its direct flag instead of the compare with
    // the old contents. The count test, the patch and the live slots are
    // kept nets that meet in one LUT, because ABC otherwise chains them to
    // five LUT levels.
    reg [SLOTS-1:0] view_dup, view_beaten;
    reg [3:1]       near_dup_2, near_beaten_2;

    (* keep *) wire [SLOTS-1:0] slot_enough, patch_dup, patch_beaten, open_live, open_beatable;

    generate
        for (z = 0; z < SLOTS; z = z + 1) begin : slot_view
            assign slot_enough[z]   = enough(slot_half[4 * z +: 4], share);
            assign patch_dup[z]     = set_4[z] ? direct_dup[3] : set_5[z] && direct_dup[4];
            assign patch_beaten[z]  = set_4[z] ? direct_beaten[3] : set_5[z] && direct_beaten[4];
            assign open_live[z]     = !set_4[z] && !set_5[z] && slot_live[z];
            assign open_beatable[z] = !set_4[z] && !set_5[z] && slot_beatable[z];
        end
    endgenerate

    always @(posedge clk) begin
        view_dup      <= patch_dup | open_live & slot_enough;
        view_beaten   <= patch_beaten | open_beatable & slot_enough;
        near_dup_2    <= direct_dup[3:1];
        near_beaten_2 <= direct_beaten[3:1];
    end

    // Stage 2: reduce for both outcomes of the candidate one ahead, which
    // decides in this cycle. If it takes over, the slots of its set are
    // masked: those of the candidate two ahead by its direct flag, those of
    // the candidate three ahead by its direct flag while that one is still
    // in the list, and the others by its own view. The direct flag of the
    // candidate one ahead joins the reductions here. Every level of the
    // trees is a kept net, so that each is four LUTs deep, because ABC
    // otherwise chains the reduction and the flags of the candidates ahead.
    reg [SLOTS-1:0] view_dup_3, view_kept_3;
    reg [2:1]       near_dup_3;
    reg             near_dup_4;
    reg             take_dup, new_dup, drop_dup, take_beaten, new_beaten, drop_beaten;
    integer         r;

    (* keep *) wire            alive_3 = kept_5 && !(take_4 && near_dup_4);
    (* keep *) wire            two_dup = kept_4 && near_dup_2[2] && !near_dup_3[1];
    (* keep *) wire            two_beaten = kept_4 && near_beaten_2[2] && !near_dup_3[1];
    (* keep *) wire            three_dup = alive_3 && near_dup_2[3] && !near_dup_3[2];
    (* keep *) wire            three_beaten = alive_3 && near_beaten_2[3] && !near_dup_3[2];
    (* keep *) wire            kept_two_dup = kept_4 && near_dup_2[2];
    (* keep *) wire            kept_two_beaten = kept_4 && near_beaten_2[2];

    (* keep *) wire [SLOTS-1:0]   take_terms_dup, take_terms_beaten;
    (* keep *) wire [SLOTS/2-1:0] all_pairs_dup, all_pairs_beaten;
    (* keep *) wire [11:0]        take_groups_dup, take_groups_beaten;
    (* keep *) wire [5:0]         all_groups_dup, all_groups_beaten;
    (* keep *) wire [3:0]         take_quarters_dup, take_quarters_beaten;
    (* keep *) wire [1:0]         all_halves_dup, all_halves_beaten;
    genvar y;

    generate
        for (y = 0; y < SLOTS; y = y + 1) begin : take_term
            assign take_terms_dup[y]    = view_dup[y] && !view_dup_3[y] && !set_4[y] && !set_5[y];
            assign take_terms_beaten[y] = view_beaten[y] && !view_dup_3[y] && !set_4[y] && !set_5[y];
        end
        for (y = 0; y < SLOTS / 2; y = y + 1) begin : all_pair
            assign all_pairs_dup[y]    = view_dup[2 * y] && !set_4[2 * y] || view_dup[2 * y + 1] && !set_4[2 * y + 1];
            assign all_pairs_beaten[y] = view_beaten[2 * y] && !set_4[2 * y]
                                      || view_beaten[2 * y + 1] && !set_4[2 * y + 1];
        end
        for (y = 0; y < 12; y = y + 1) begin : take_group
            assign take_groups_dup[y]    = |take_terms_dup[4 * y +: 4];
            assign take_groups_beaten[y] = |take_terms_beaten[4 * y +: 4];
        end
        for (y = 0; y < 6; y = y + 1) begin : all_group
            assign all_groups_dup[y]    = |all_pairs_dup[4 * y +: 4];
            assign all_groups_beaten[y] = |all_pairs_beaten[4 * y +: 4];
        end
    endgenerate

    assign take_quarters_dup    = {|take_groups_dup[11:9], |take_groups_dup[8:6] || near_dup_2[1],
                                   |take_groups_dup[5:3] || three_dup, |take_groups_dup[2:0] || two_dup};
    assign take_quarters_beaten = {|take_groups_beaten[11:9], |take_groups_beaten[8:6] || near_beaten_2[1],
                                   |take_groups_beaten[5:3] || three_beaten, |take_groups_beaten[2:0] || two_beaten};
    assign all_halves_dup       = {|all_groups_dup[5:3], |all_groups_dup[2:0] || kept_two_dup};
    assign all_halves_beaten    = {|all_groups_beaten[5:3], |all_groups_beaten[2:0] || kept_two_beaten};

    always @(posedge clk) begin
        take_dup    <= |take_quarters_dup;
        new_dup     <= |all_halves_dup || near_dup_2[1];
        drop_dup    <= |all_halves_dup;
        take_beaten <= |take_quarters_beaten;
        new_beaten  <= |all_halves_beaten || near_beaten_2[1];
        drop_beaten <= |all_halves_beaten;
        for (r = 0; r < SLOTS; r = r + 1)
            view_kept_3[r] <= set_4[r] ? near_dup_2[2] : view_dup[r];
        view_dup_3 <= view_dup;
        near_dup_3 <= near_dup_2[2:1];
        near_dup_4 <= near_dup_3[1];
    end

    // Stage 3: decide with the outcome of the candidate one ahead. A
    // take-over's set is every slot it is a duplicate of, whose lowest
    // member is its slot. The set is formed beside the decision as a kept
    // net, so that the decision reaches the slot sets through one LUT.
    reg             duplicate, beaten, take_over, take_new, lost;
    reg [SLOTS-1:0] set_next;
    reg             overflow, overflow_4;
    integer         e;

    (* keep *) wire [SLOTS-1:0] take_set = set_4 & {SLOTS{near_dup_3[1]}} | ~set_4 & view_kept_3;

    always @(*) begin
        duplicate = take_4 ? take_dup : new_4 ? new_dup : drop_dup;
        beaten    = take_4 ? take_beaten : new_4 ? new_beaten : drop_beaten;
        take_over = stage_candidate[3] && duplicate && !beaten;
        take_new  = stage_candidate[3] && !duplicate && !used[SLOTS-1];
        lost      = stage_candidate[3] && !duplicate && used[SLOTS-1];
        for (e = 0; e < SLOTS; e = e + 1)
            set_next[e] = take_over && take_set[e] || take_new && next_slot[e];
    end

    always @(posedge clk) begin
        overflow_4 <= overflow || lost;
        if (rst) begin
            set_4     <= {SLOTS{1'b0}};
            set_5     <= {SLOTS{1'b0}};
            take_4    <= 1'b0;
            new_4     <= 1'b0;
            kept_4    <= 1'b0;
            kept_5    <= 1'b0;
            used      <= {SLOTS{1'b0}};
            next_slot <= {{SLOTS-1{1'b0}}, 1'b1};
            overflow  <= 1'b0;
        end else begin
            set_4  <= set_next;
            set_5  <= set_4;
            take_4 <= take_over;
            new_4  <= take_new;
            kept_4 <= take_over || take_new;
            kept_5 <= kept_4;
            if (stage_end[3]) begin
                used      <= {SLOTS{1'b0}};
                next_slot <= {{SLOTS-1{1'b0}}, 1'b1};
            end else if (take_new) begin
                used      <= {used[SLOTS-2:0], 1'b1};
                next_slot <= {next_slot[SLOTS-2:0], 1'b0};
            end
            overflow <= !stage_end[3] && (overflow || lost);
        end
    end

    // Stage 4: write the slot contents, find the lowest slot of the set. The
    // written key is a copy loaded for candidates only, because Yosys would
    // merge a plain copy, and stage 3 must stay near the direct comparisons
    // rather than fan out to every slot.
    reg [47:0]      write_key;
    reg [19:0]      write_chi2;
    reg [SLOTS-1:0] position_5;
    reg             overflow_5;
    integer w;

    always @(posedge clk)
        if (stage_candidate[3]) begin
            write_key  <= stage_key[3];
            write_chi2 <= stage_chi2[3];
        end

    always @(posedge clk) begin
        for (w = 0; w < SLOTS; w = w + 1)
            if (set_4[w]) begin
                slot_key[w]  <= write_key;
                slot_chi2[w] <= write_chi2;
            end
        if (rst)
            position_5 <= {SLOTS{1'b0}};
        else
            position_5 <= set_4 & ~(set_4 - {{SLOTS-1{1'b0}}, 1'b1});
        overflow_5 <= overflow_4;
    end

    // Stage 5: the output list holds the lowest slot of each set. At an end
    // marker the list is taken after its own candidate and cleared for the
    // next one.
    reg  [SLOTS-1:0] filled;
    wire [SLOTS-1:0] filled_next = (filled & ~set_5) | position_5;
    reg  [SLOTS-1:0] ended_filled;
    reg  [23:0]      ended_partial;
    reg              ended_valid, ended_overflow;
    reg  [2:0]       ended_bank;
    reg  [45:0]      ended_descriptor;
    integer g;

    always @(posedge clk) begin
        if (rst || stage_end[5])
            filled <= {SLOTS{1'b0}};
        else
            filled <= filled_next;
        ended_valid      <= !rst && stage_end[5];
        ended_filled     <= filled_next;
        ended_bank       <= stage_epoch[5];
        ended_descriptor <= ring_out[45:0];
        ended_overflow   <= overflow_5;
    end

    always @(posedge clk) begin
        track_write   <= !rst && kept_5;
        track_address <= {stage_epoch[5], encode(position_5)};
        track_data    <= ring_out[109:46];
    end

    // count the ended list in three steps, then report the event
    reg        partial_valid, partial_overflow;
    reg [2:0]  partial_bank;
    reg [45:0] partial_descriptor;
    reg [47:0] partial_filled;
    reg        count_valid, count_overflow;
    reg [2:0]  count_bank;
    reg [45:0] count_descriptor;
    reg [47:0] count_filled;
    reg [14:0] count_pairs;
    integer t;

    always @(posedge clk) begin
        partial_valid      <= !rst && ended_valid;
        partial_bank       <= ended_bank;
        partial_descriptor <= ended_descriptor;
        partial_filled     <= ended_filled;
        partial_overflow   <= ended_overflow;
        for (g = 0; g < 6; g = g + 1)
            ended_partial[4 * g +: 4] <= count_byte(ended_filled[8 * g +: 8]);
    end

    always @(posedge clk) begin
        count_valid      <= !rst && partial_valid;
        count_bank       <= partial_bank;
        count_descriptor <= partial_descriptor;
        count_filled     <= partial_filled;
        count_overflow   <= partial_overflow;
        for (t = 0; t < 3; t = t + 1)
            count_pairs[5 * t +: 5] <= {1'b0, ended_partial[8 * t +: 4]} + {1'b0, ended_partial[8 * t + 4 +: 4]};
    end

    always @(posedge clk) begin
        done_valid      <= !rst && count_valid;
        done_bank       <= count_bank;
        done_descriptor <= count_descriptor;
        done_filled     <= count_filled;
        done_overflow   <= count_overflow;
        done_count      <= {1'b0, count_pairs[4:0]} + {1'b0, count_pairs[9:5]} + {1'b0, count_pairs[14:10]};
    end

endmodule
