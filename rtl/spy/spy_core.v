// Spy capture, core side
`default_nettype none

module spy_core (
    input  wire          clk,
    input  wire          rst,

    input  wire [5:0]    layer_read,
    input  wire [197:0]  layer_data,

    input  wire          config_toggle,
    input  wire [8:0]    config_value,

    output reg  [5:0]    ram_write,
    output reg  [53:0]   ram_address,
    output reg  [215:0]  ram_data,

    output wire [59:0]   commit_gray,
    input  wire [59:0]   read_gray,
    output wire [7:0]    drop_gray
);

    localparam EVENT_WORDS = 10'd121;

    integer l;
    integer k;
    integer n;
    integer m;
    integer i;

    // Configuration from the host side
    wire       toggle_sync;
    reg  [2:0] toggle_seen;
    reg        loaded;
    reg        reload;
    reg        enable;
    reg  [7:0] every;

    initial begin
        loaded = 1'b0;
        enable = 1'b0;
        every  = 8'd8;
    end

    sync_bit config_crossing (
        .clk (clk),
        .in  (config_toggle),
        .out (toggle_sync)
    );

    // Reload the settings during a reset and in the cycle after it as well, so that a write
    // during the reset is not lost. A load that meets a value in flight is repeated when that
    // value's toggle arrives. Every load restarts the capture rule.
    always @(posedge clk) begin
        toggle_seen <= {toggle_seen[1:0], toggle_sync};
        loaded      <= !rst;
        reload      <= rst || !loaded || toggle_seen[2] != toggle_seen[1];
        if (reload) begin
            enable <= config_value[0];
            every  <= config_value[8:1] < 8'd8 ? 8'd8 : config_value[8:1];
        end
    end

    // Read pointers from the sdram domain
    wire [59:0] read_sync;

    sync_bit #(.WIDTH(60)) read_crossing (
        .clk (clk),
        .in  (read_gray),
        .out (read_sync)
    );

    // Each bit is the parity of the bits above it, written as a reduction so that it maps
    // to a tree instead of a chain.
    function [9:0] gray_to_binary;
        input [9:0] gray;
        integer b;
        begin
            for (b = 0; b < 10; b = b + 1)
                gray_to_binary[b] = ^(gray >> b);
        end
    endfunction

    // Pointers start from their initial values and are never reset, so a reset of either
    // domain cannot move one side of a layer buffer behind the other.
    reg [9:0] committed [0:5];
    reg [9:0] committed_gray [0:5];
    reg [9:0] tentative [0:5];
    reg [6:0] stubs [0:5];
    reg [5:0] accepting;
    reg [5:0] room_next;
    reg [9:0] read_binary [0:5];
    reg [9:0] committed_one [0:5];

    always @(*) begin
        for (l = 0; l < 6; l = l + 1)
            committed_one[l] = committed[l] + 10'd1;
    end

    initial begin
        for (i = 0; i < 6; i = i + 1) begin
            committed[i]      = 10'd0;
            committed_gray[i] = 10'd0;
        end
    end

    genvar g;
    generate
        for (g = 0; g < 6; g = g + 1) begin : pointers
            assign commit_gray[10*g +: 10] = committed_gray[g];
        end
    endgenerate

    always @(posedge clk) begin
        for (k = 0; k < 6; k = k + 1) begin
            read_binary[k] <= gray_to_binary(read_sync[10*k +: 10]);
            room_next[k]   <= 10'd512 - (committed[k] - read_binary[k]) >= EVENT_WORDS;
        end
    end

    // Selected event
    reg        selecting;
    reg        armed;
    reg        capturing;
    reg        all_passed;
    reg [15:0] selected;
    reg [5:0]  passed;
    reg [7:0]  drops;
    reg [7:0]  drops_gray;

    initial begin
        drops      = 8'd0;
        drops_gray = 8'd0;
    end

    assign drop_gray = drops_gray;

    // Stage the tap twice, so that the comparison with the selected event has a cycle of its
    // own. A word compared just before the selected event moves is not taken as a pass.
    reg [5:0]   tap_read, word_read;
    reg [197:0] tap_data, word_data;
    reg [5:0]   word_selected, word_pass;
    reg [5:0]   word_far;
    reg [5:0]   word_first;
    reg         first_pending;
    reg [15:0]  first_event;
    reg         far_seen;
    reg         changed;
    reg         offset_pending;
    reg [15:0]  difference [0:5];
    reg [15:0]  selected_next;

    reg [5:0] far;
    reg [5:0] tap_end, tap_first;
    reg [5:0] earlier;

    always @(*) begin
        for (l = 0; l < 6; l = l + 1) begin
            tap_end[l]    = tap_read[l] && tap_data[33*l + 32];
            difference[l] = tap_data[33*l + 16 +: 16] - selected;
            far[l]        = tap_end[l] && difference[l][15] && difference[l][15:8] != 8'hFF;
        end
        earlier = 6'd0;
        for (l = 1; l < 6; l = l + 1)
            earlier[l] = earlier[l - 1] || tap_end[l - 1];
        tap_first = tap_end & ~earlier;
    end

    // Precompute the next selected event
    always @(posedge clk)
        selected_next <= selected + {8'd0, every};

    always @(posedge clk) begin
        tap_read  <= rst ? 6'd0 : layer_read;
        tap_data  <= layer_data;
        word_read <= rst ? 6'd0 : tap_read;
        word_data <= tap_data;
        word_first <= rst ? 6'd0 : tap_first;
        for (n = 0; n < 6; n = n + 1) begin
            word_selected[n] <= tap_end[n] && tap_data[33*n + 16 +: 16] == selected;
            word_pass[n]     <= tap_end[n] && !difference[n][15];
        end
        word_far <= far;
    end

    reg [5:0]  is_selected, is_pass;
    reg [5:0]  passed_now;
    wire       is_far = far_seen;
    reg [15:0] word_first_event;

    // Take the first end word and a far one a cycle late, so each step stays shallow
    always @(*) begin
        word_first_event = 16'd0;
        for (l = 0; l < 6; l = l + 1)
            word_first_event = word_first_event | ({16{word_first[l]}} & word_data[33*l + 16 +: 16]);
    end

    always @(posedge clk) begin
        first_pending <= !rst && |word_first;
        first_event   <= word_first_event;
        far_seen      <= !rst && |word_far && !changed;
    end

    always @(*) begin
        for (l = 0; l < 6; l = l + 1) begin
            is_selected[l] = word_selected[l] && !changed;
            is_pass[l]     = word_pass[l] && !changed;
            passed_now[l]  = passed[l] || is_pass[l];
        end
    end

    // The first selected event is set in two steps, E and then E + 2, and the words compared
    // in between are ignored. The selected event moves a cycle after the last layer has
    // passed it, and no layer commits in that cycle because all have passed.
    always @(posedge clk)
        capturing <= selecting && armed && !rst && enable && !reload;

    always @(posedge clk) begin
        changed        <= 1'b0;
        offset_pending <= 1'b0;
        if (rst || !enable || reload) begin
            selecting  <= 1'b0;
            armed      <= 1'b0;
            passed     <= 6'd0;
            all_passed <= 1'b0;
        end else if (offset_pending) begin
            selected <= selected + 16'd2;
            changed  <= 1'b1;
        end else if (!selecting) begin
            if (first_pending) begin
                selecting      <= 1'b1;
                selected       <= first_event;
                offset_pending <= 1'b1;
                armed          <= &room_next;
                passed         <= 6'd0;
                all_passed     <= 1'b0;
                changed        <= 1'b1;
            end
        end else if (is_far) begin
            selecting <= 1'b0;
        end else if (all_passed) begin
            selected   <= selected_next;
            armed      <= &room_next;
            passed     <= 6'd0;
            all_passed <= 1'b0;
            changed    <= 1'b1;
        end else begin
            passed     <= passed_now;
            all_passed <= &passed_now;
        end
    end

    // Count a capture dropped for want of buffer room when its event has passed every layer
    always @(posedge clk) begin
        if (!rst && enable && !reload && !offset_pending && selecting && !is_far && all_passed && !armed) begin
            drops      <= drops + 8'd1;
            drops_gray <= (drops + 8'd1) ^ ((drops + 8'd1) >> 1);
        end
    end

    // Layer buffers. A stub goes in tentatively behind the slot kept for the layer's header
    // and the header makes the event visible only when it is the selected one.
    reg [5:0] commit;

    always @(*) begin
        for (l = 0; l < 6; l = l + 1)
            commit[l] = capturing && !passed[l] && is_pass[l];
    end

    always @(posedge clk) begin
        ram_write <= 6'd0;
        for (m = 0; m < 6; m = m + 1) begin
            if (rst) begin
                tentative[m] <= committed[m] + 10'd1;
                stubs[m]     <= 7'd0;
                accepting[m] <= 1'b0;
            end else if (word_read[m] && !word_data[33*m + 32]) begin
                if (accepting[m]) begin
                    ram_write[m]          <= 1'b1;
                    ram_address[9*m +: 9] <= tentative[m][8:0];
                    ram_data[36*m +: 36]  <= {3'b000, word_data[33*m +: 33]};
                    tentative[m]          <= tentative[m] + 10'd1;
                    stubs[m]              <= stubs[m] + 7'd1;
                    accepting[m]          <= stubs[m] != 7'd119;
                end
            end else if (word_read[m]) begin
                if (commit[m]) begin
                    ram_write[m]          <= 1'b1;
                    ram_address[9*m +: 9] <= committed[m][8:0];
                    ram_data[36*m +: 36]  <= is_selected[m]
                        ? {4'b0001, word_data[33*m + 16 +: 16], 1'b0, stubs[m], 5'd0, 1'b0, word_data[33*m +: 2]}
                        : {4'b0001, selected, 8'd0, 5'd0, 1'b1, 2'b00};
                end
                // each choice takes one adder from a register, so none is chained to another
                if (commit[m] && is_selected[m]) begin
                    committed[m]      <= tentative[m];
                    committed_gray[m] <= tentative[m] ^ (tentative[m] >> 1);
                    tentative[m]      <= tentative[m] + 10'd1;
                end else if (commit[m]) begin
                    committed[m]      <= committed_one[m];
                    committed_gray[m] <= committed_one[m] ^ (committed_one[m] >> 1);
                    tentative[m]      <= committed[m] + 10'd2;
                end else begin
                    tentative[m]      <= committed_one[m];
                end
                stubs[m]          <= 7'd0;
                // room_next trails a commit by two cycles, so the event after one gets no room
                accepting[m]      <= room_next[m] && !commit[m];
            end
        end
    end

endmodule
