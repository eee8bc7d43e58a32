// Lane merge, period position and FIFO of one layer
`default_nettype none

module layer_merge #(
    parameter TICK_LAG = 0
) (
    input  wire        clk_link,
    input  wire        rst_link,
    input  wire        tick,
    input  wire [15:0] tick_event,
    input  wire        phased,
    input  wire [5:0]  cfg_skew_window,
    output reg         tick_seen,
    output wire        window_open,
    output reg  [15:0] window_event,
    output wire        deadline,
    output wire [1:0]  deadline_tag,
    input  wire [1:0]  header_valid,
    input  wire [3:0]  header_tag,
    input  wire [1:0]  stub_write,
    input  wire [65:0] stub_word,
    output wire [1:0]  stub_full,
    input  wire [1:0]  frame_done,
    input  wire [3:0]  frame_tag,
    input  wire [1:0]  frame_bad,
    input  wire        clk_core,
    input  wire        rst_core,
    output wire        layer_empty,
    input  wire        layer_read,
    output wire [32:0] layer_data,
    output reg         event_done,
    output reg  [15:0] done_event,
    output reg  [1:0]  lane_bad
);
    localparam PERIOD = 625;
    localparam [9:0] TICK_POSITION = TICK_LAG;

    // Hold the window edges in registers beside the merge. The setting comes
    // from one register for every layer of a side, so without them its adders
    // and the window compare ended up shared and far from the lanes.
    (* keep *) reg [9:0] window, window_high;
    always @(posedge clk_link) begin
        window      <= {4'd0, cfg_skew_window};
        window_high <= PERIOD - {4'd0, cfg_skew_window};
    end

    // Period position, counted from the estimated boundary. It wraps by
    // itself and each tick loads it again, a cycle later, with the same
    // value. Both sides' ticks come TICK_LAG cycles after the boundary, the
    // left one sent ahead through the period crossing, so in the first event
    // after phasing both sides take headers from one cycle after it.
    reg  [9:0]  position;
    reg  [1:0]  current_tag;
    reg         period_end, check_due, window_held;

    // Take the tick and the phase through a register beside the layer before
    // the window logic, because their sources can be placed far from it.
    reg         tick_late, first_tick_late, stopped;
    always @(posedge clk_link) begin
        tick_late <= tick;
        first_tick_late <= tick && !tick_seen;
        stopped <= rst_link || !phased;
    end

    wire [9:0]  position_next = stopped ? 10'd1023
                              : tick_late ? TICK_POSITION + 10'd1
                              : !tick_seen ? 10'd1023
                              : period_end ? 10'd0 : position + 10'd1;

    // decode the last position a cycle early, off the window path
    always @(posedge clk_link)
        period_end <= position_next == PERIOD - 1;

    always @(posedge clk_link) begin
        position <= position_next;
        if (rst_link || !phased) begin
            tick_seen <= 1'b0;
            current_tag <= 2'd0;
        end else if (tick) begin
            tick_seen <= 1'b1;
            current_tag <= tick_event[1:0];
        end else if (period_end)
            current_tag <= current_tag + 2'd1;
    end

    // Check the lanes once per event, in the first cycle after its window.
    // The check is armed at the boundary or the first tick, and the window
    // after the boundary stays shut once it has run. A window written during
    // a run thus cannot skip the check or let in a header after it, whose
    // stubs would go to the next event.
    wire check_next = stopped ? 1'b0
                    : period_end || first_tick_late || (check_due && window_held);
    wire lane_check = check_due && !window_held;
    always @(posedge clk_link)
        check_due <= check_next;

    // Header window of both lanes and the event a header taken now belongs
    // to. The event steps in the middle of the period, outside every window,
    // so the lanes check the number bytes against a value that holds still.
    // Register the window flag, computed from the position of the next cycle,
    // so the lanes of the layer see a flop and not the compare.
    always @(posedge clk_link)
        window_held <= (position_next <= window && check_next) || position_next >= window_high;
    assign window_open = window_held;

    always @(posedge clk_link) begin
        if (rst_link || !phased)
            window_event <= 16'd0;
        else if (tick)
            window_event <= tick_event;
        else if (position == PERIOD / 2)
            window_event <= window_event + 16'd1;
    end

    // Deadline of the previous event's trailers. A frame in flight belongs to
    // the counter's event or to one on either side of it, so two bits name it.
    assign deadline = tick_seen && !window_open;
    assign deadline_tag = current_tag - 2'd1;

    // stub queues, 16 words of {end of stubs, stub} per lane in LUT RAM
    reg [32:0] queue0 [0:15];
    reg [32:0] queue1 [0:15];
    reg [4:0]  queue_write [0:1];
    reg [4:0]  queue_read [0:1];
    wire [1:0] queue_empty, queue_pop;
    wire [32:0] queue_head [0:1];

    assign queue_head[0] = queue0[queue_read[0][3:0]];
    assign queue_head[1] = queue1[queue_read[1][3:0]];

    always @(posedge clk_link) begin
        if (stub_write[0] && !stub_full[0]) queue0[queue_write[0][3:0]] <= stub_word[32:0];
        if (stub_write[1] && !stub_full[1]) queue1[queue_write[1][3:0]] <= stub_word[65:33];
    end

    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : queues
            assign queue_empty[lane] = queue_write[lane] == queue_read[lane];
            assign stub_full[lane] = queue_write[lane] == {~queue_read[lane][4], queue_read[lane][3:0]};
            always @(posedge clk_link)
                if (rst_link || !phased) begin
                    queue_write[lane] <= 5'd0;
                    queue_read[lane] <= 5'd0;
                end else begin
                    if (stub_write[lane] && !stub_full[lane])
                        queue_write[lane] <= queue_write[lane] + 5'd1;
                    if (queue_pop[lane])
                        queue_read[lane] <= queue_read[lane] + 5'd1;
                end
        end
    endgenerate

    // Hold the close of the current period's event until the middle of the
    // period. A layer whose lanes are all absent could otherwise send its end
    // word a cycle or two after another layer's end word of the previous
    // event, whose trailer ended at the edge of the window, and the stub path
    // closes an event early when a second end word waits.
    reg second_half;
    always @(posedge clk_link)
        second_half <= position_next >= PERIOD / 2 && position_next <= PERIOD - 1;

    // lane status per event parity
    reg [1:0] present [0:1];
    reg [1:0] absent [0:1];
    reg [1:0] finished [0:1];
    reg [1:0] bad [0:1];

    // merge by frame position: A0, B0, A1, B1, ...
    reg         merging, turn;
    reg [1:0]   stubs_done;
    reg [15:0]  merge_event;
    wire        parity = merge_event[0];
    wire [1:0]  lane_skip = stubs_done | absent[parity];
    wire [1:0]  lane_closed = finished[parity] | absent[parity];
    wire [1:0]  merge_tag = merge_event[1:0];
    wire        close_held = merge_tag == current_tag && !second_half;
    wire        close = merging && lane_skip == 2'b11 && lane_closed == 2'b11 && !close_held;
    wire        ready = merging && !close && !lane_skip[turn] && present[parity][turn]
                        && !queue_empty[turn];
    wire        head_end = queue_head[turn][32];
    assign queue_pop = {ready && turn, ready && !turn};

    // core side
    wire        fifo_full, fifo_ready;
    wire        fifo_read, fifo_empty, fifo_read_ready;
    wire [32:0] fifo_data;

    reg         fifo_write, write_open;
    reg  [32:0] fifo_word;

    function open_event;
        input [1:0] tag;
        open_event = !merging || tag == merge_tag || tag == merge_tag + 2'd1;
    endfunction

    // the current event steps at least a cycle before its check
    reg current_open;
    always @(posedge clk_link)
        current_open <= open_event(current_tag);

    integer p;
    always @(posedge clk_link) begin
        event_done <= 1'b0;
        fifo_write <= 1'b0;
        if (rst_link || !phased) begin
            // A phase loss ends the event being merged, so that every layer
            // closes the same event.
            if (merging && !rst_link) begin
                fifo_write <= write_open && fifo_ready;
                fifo_word <= {1'b1, merge_event, 14'd0, 2'b11};
                event_done <= 1'b1;
                done_event <= merge_event;
                lane_bad <= 2'b11;
            end
            merging <= 1'b0;
            turn <= 1'b0;
            stubs_done <= 2'b00;
            write_open <= 1'b0;
            for (p = 0; p < 2; p = p + 1) begin
                present[p] <= 2'b00;
                absent[p] <= 2'b00;
                finished[p] <= 2'b00;
                bad[p] <= 2'b00;
            end
        end else begin
            // Record headers, frame ends and missing headers, but only for
            // the event being merged and the next one, so nothing is left
            // behind for an event that has closed.
            for (p = 0; p < 2; p = p + 1) begin
                if (header_valid[p] && open_event(header_tag[2 * p +: 2]))
                    present[header_tag[2 * p]][p] <= 1'b1;
                if (frame_done[p] && open_event(frame_tag[2 * p +: 2])) begin
                    finished[frame_tag[2 * p]][p] <= 1'b1;
                    if (frame_bad[p]) bad[frame_tag[2 * p]][p] <= 1'b1;
                end
                if (lane_check && !present[current_tag[0]][p]
                    && !header_valid[p] && current_open)
                    absent[current_tag[0]][p] <= 1'b1;
            end

            // stop writing at a core reset until the next whole event
            if (!fifo_ready)
                write_open <= 1'b0;

            if (tick && !merging) begin
                merging <= 1'b1;
                merge_event <= tick_event;
                write_open <= fifo_ready;
            end

            // Write the end word also for an event cut by a core reset. The
            // stub path drops words up to its first end word after a reset, so
            // this word is dropped and the next whole event is kept.
            if (close) begin
                fifo_write <= fifo_ready;
                fifo_word <= {1'b1, merge_event, 14'd0, absent[parity] | bad[parity]};
                event_done <= 1'b1;
                done_event <= merge_event;
                lane_bad <= absent[parity] | bad[parity];
                present[parity] <= 2'b00;
                absent[parity] <= 2'b00;
                finished[parity] <= 2'b00;
                bad[parity] <= 2'b00;
                merge_event <= merge_event + 16'd1;
                stubs_done <= 2'b00;
                turn <= 1'b0;
                write_open <= fifo_ready;
            end else if (merging && lane_skip[turn]) begin
                turn <= ~turn;
            end else if (ready) begin
                if (head_end)
                    stubs_done[turn] <= 1'b1;
                else begin
                    fifo_write <= write_open && fifo_ready;
                    fifo_word <= queue_head[turn];
                end
                turn <= ~turn;
            end
        end
    end

    link_fifo #(
        .WIDTH(33),
        .ADDRESS_BITS(9)
    ) fifo (
        .clk_write(clk_link),
        .rst_write(rst_link),
        .write(fifo_write && !fifo_full),
        .write_data(fifo_word),
        .full(fifo_full),
        .write_ready(fifo_ready),
        .clk_read(clk_core),
        .rst_read(rst_core),
        .read(fifo_read),
        .read_data(fifo_data),
        .empty(fifo_empty),
        .read_ready(fifo_read_ready)
    );

    // Close an event cut by a link reset with an end word of the next event
    // number and both lanes bad, as the merger does at a phase loss.
    reg         closed_any, cut, ready_before;
    reg  [15:0] last_event;
    wire        source_read;

    always @(posedge clk_core) begin
        ready_before <= fifo_read_ready;
        if (rst_core) begin
            closed_any <= 1'b0;
            cut <= 1'b0;
            last_event <= 16'd0;
        end else if (cut) begin
            if (source_read) begin
                cut <= 1'b0;
                last_event <= last_event + 16'd1;
            end
        end else if (ready_before && !fifo_read_ready) begin
            cut <= closed_any;
        end else if (source_read && fifo_data[32]) begin
            closed_any <= 1'b1;
            last_event <= fifo_data[31:16];
        end
    end

    wire [15:0] cut_event = last_event + 16'd1;
    wire        source_empty = cut ? 1'b0 : fifo_empty;
    wire [32:0] source_data = cut ? {1'b1, cut_event, 14'd0, 2'b11} : fifo_data;
    assign fifo_read = source_read && !cut;

    // Hand words to the core through two registered entries. The source is
    // popped from the registered fill alone, so the stub path's read decision
    // never reaches into the FIFO's read logic.
    reg  [32:0] entry [0:1];
    reg         head, tail;
    reg  [1:0]  fill;
    assign source_read = !source_empty && fill != 2'd2;

    always @(posedge clk_core) begin
        if (rst_core) begin
            head <= 1'b0;
            tail <= 1'b0;
            fill <= 2'd0;
        end else begin
            if (source_read) begin
                entry[tail] <= source_data;
                tail <= ~tail;
            end
            if (layer_read && fill != 2'd0)
                head <= ~head;
            fill <= fill + {1'b0, source_read} - {1'b0, layer_read && fill != 2'd0};
        end
    end

    assign layer_empty = fill == 2'd0;
    assign layer_data = entry[head];
endmodule
