// Spy registers and window, host side
`default_nettype none

module spy_host #(
    parameter TIMEOUT = 100,
    parameter FLUSH   = 8
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        spy_valid,
    input  wire        spy_write,
    input  wire [23:0] spy_address,
    input  wire [31:0] spy_write_data,
    output reg         spy_ready,
    output reg  [31:0] spy_read_data,
    output reg  [1:0]  spy_status,

    output reg         config_toggle,
    output reg  [8:0]  config_value,

    output reg         request,
    output reg  [37:0] request_word,
    output reg         clear,
    input  wire        acknowledge,
    input  wire [31:0] answer_data,
    input  wire [1:0]  answer_status,
    input  wire        port_in_reset
);

    localparam [1:0] STATUS_OK      = 2'd0;
    localparam [1:0] STATUS_DOWN    = 2'd1;
    localparam [1:0] STATUS_TIMEOUT = 2'd2;
    localparam [1:0] STATUS_BAD     = 2'd3;

    localparam [2:0] STATE_IDLE    = 3'd0;
    localparam [2:0] STATE_REQUEST = 3'd1;
    localparam [2:0] STATE_RELEASE = 3'd2;
    localparam [2:0] STATE_FLUSH   = 3'd3;
    localparam [2:0] STATE_SETTLE  = 3'd4;

    wire acknowledge_host;
    wire in_reset;

    sync_bit #(.WIDTH(2)) port_view (
        .clk (clk),
        .in  ({port_in_reset, acknowledge}),
        .out ({in_reset, acknowledge_host})
    );

    // Decode
    wire is_control = spy_address == 24'h000200;
    wire is_held    = spy_address == 24'h000204;
    wire is_oldest  = spy_address == 24'h000208;
    wire is_release = spy_address == 24'h00020C;
    wire is_skipped = spy_address == 24'h000210;
    wire is_select  = spy_address == 24'h000214;
    wire is_window  = spy_address[23:12] == 12'h300 && spy_address[1:0] == 2'b00;

    wire local_read  = !spy_write && (is_control || is_select);
    wire local_write = spy_write && (is_control || is_select);
    wire remote      = (!spy_write && (is_held || is_oldest || is_skipped || is_window))
                    || (spy_write && is_release);

    reg [2:0]  state;
    reg [7:0]  timer;
    reg [3:0]  flush_count;
    reg        taken;
    reg        enable;
    reg [7:0]  every;
    reg [11:0] select;

    wire [12:0] release_count = spy_write_data > 32'd4096 ? 13'd4096 : spy_write_data[12:0];
    wire [1:0]  register_code = is_held ? 2'd0 : is_oldest ? 2'd1 : 2'd2;
    wire [7:0]  control_every = spy_write_data[15:8] < 8'd8 ? 8'd8 : spy_write_data[15:8];

    // Set SPY_CONTROL at configuration only. A host reset keeps it, because the core side goes
    // on capturing with the settings it holds.
    initial begin
        config_toggle = 1'b0;
        config_value  = {8'd8, 1'b0};
        enable        = 1'b0;
        every         = 8'd8;
    end

    always @(posedge clk) begin
        spy_ready <= 1'b0;
        if (rst) begin
            state        <= STATE_FLUSH;
            timer        <= 8'd0;
            flush_count  <= 4'd0;
            request      <= 1'b0;
            clear        <= 1'b1;
            taken        <= 1'b0;
            select       <= 12'd0;
            spy_status   <= STATUS_OK;
        end else begin
            if (!spy_valid)
                taken <= 1'b0;

            // Registers of the host side answer at once, also while the crossing restarts
            if (spy_valid && !taken && !spy_ready && state != STATE_REQUEST && state != STATE_RELEASE) begin
                spy_read_data <= 32'd0;
                spy_status    <= STATUS_OK;
                if (local_read) begin
                    spy_ready     <= 1'b1;
                    spy_read_data <= is_control ? {16'd0, every, 7'd0, enable} : {20'd0, select};
                end else if (local_write) begin
                    spy_ready <= 1'b1;
                    if (is_control) begin
                        enable        <= spy_write_data[0];
                        every         <= control_every;
                        config_value  <= {control_every, spy_write_data[0]};
                        config_toggle <= !config_toggle;
                    end else begin
                        select <= spy_write_data[11:0];
                    end
                end else if (!remote) begin
                    spy_ready  <= 1'b1;
                    spy_status <= STATUS_BAD;
                end else if (state != STATE_IDLE || in_reset) begin
                    spy_ready  <= 1'b1;
                    spy_status <= STATUS_DOWN;
                end else begin
                    request_word <= spy_write
                        ? {2'd1, 23'd0, release_count}
                        : is_window ? {2'd2, 2'd0, select, spy_address[11:2], 12'd0}
                        : {2'd0, register_code, 34'd0};
                    request <= 1'b1;
                    taken   <= 1'b1;
                end
            end

            case (state)
                STATE_IDLE: begin
                    timer       <= 8'd0;
                    flush_count <= 4'd0;
                    if (request)
                        state <= STATE_REQUEST;
                end

                STATE_REQUEST: begin
                    timer <= timer + 8'd1;
                    if (in_reset) begin
                        spy_ready  <= 1'b1;
                        spy_status <= STATUS_DOWN;
                        taken      <= 1'b1;
                        state      <= STATE_FLUSH;
                    end else if (acknowledge_host) begin
                        spy_ready     <= 1'b1;
                        spy_read_data <= answer_data;
                        spy_status    <= answer_status;
                        taken         <= 1'b1;
                        request       <= 1'b0;
                        state         <= STATE_RELEASE;
                    end else if (timer == TIMEOUT - 1) begin
                        spy_ready  <= 1'b1;
                        spy_status <= STATUS_TIMEOUT;
                        taken      <= 1'b1;
                        state      <= STATE_FLUSH;
                    end
                end

                STATE_RELEASE: begin
                    timer <= timer + 8'd1;
                    if (in_reset || timer == TIMEOUT - 1)
                        state <= STATE_FLUSH;
                    else if (!acknowledge_host)
                        state <= STATE_IDLE;
                end

                // restart the sdram half after a timeout or a reset
                STATE_FLUSH: begin
                    request <= 1'b0;
                    clear   <= 1'b1;
                    if (flush_count != FLUSH - 1)
                        flush_count <= flush_count + 4'd1;
                    else if (in_reset) begin
                        clear <= 1'b0;
                        state <= STATE_SETTLE;
                    end
                end

                default: begin
                    if (!in_reset && !acknowledge_host)
                        state <= STATE_IDLE;
                end
            endcase

        end
    end

endmodule
