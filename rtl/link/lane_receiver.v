// Data lane receiver and frame parser
`default_nettype none

module lane_receiver (
    input  wire        clk,
    input  wire        rst,
    input  wire [3:0]  bits,
    input  wire [8:0]  scan_shared,
    input  wire [3:0]  scan_control,
    output wire [5:0]  scan_status,
    input  wire        accept,
    input  wire        window_open,
    input  wire [15:0] window_event,
    input  wire        deadline,
    input  wire [1:0]  deadline_tag,
    input  wire        flush,
    output wire        aligned,
    output wire [6:0]  tap,
    output wire        retrain,
    output reg         header_valid,
    output reg  [1:0]  header_tag,
    output reg         stub_write,
    output wire [32:0] stub_word,
    input  wire        stub_full,
    output reg         frame_done,
    output reg  [1:0]  done_tag,
    output reg         frame_bad
);
    localparam K28_5 = 8'hBC, K27_7 = 8'hFB, K29_7 = 8'hFD;
    localparam STUBS_MAX = 60;

    localparam IDLE = 3'd0, NUMBER_HIGH = 3'd1, NUMBER_LOW = 3'd2, STUBS = 3'd3,
               FILL = 3'd4, COUNT = 3'd5, CRC_HIGH = 3'd6, CRC_LOW = 3'd7;

    wire       char_valid, char_k, char_error;
    wire [7:0] char_data;

    lane_aligner aligner (
        .clk(clk),
        .rst(rst),
        .bits(bits),
        .scan_shared(scan_shared),
        .scan_control(scan_control),
        .scan_status(scan_status),
        .char_valid(char_valid),
        .char_k(char_k),
        .char_data(char_data),
        .char_error(char_error),
        .aligned(aligned),
        .tap(tap),
        .retrain(retrain)
    );

    function [15:0] crc16_byte;
        input [15:0] crc;
        input [7:0]  data;
        integer i;
        reg [15:0] value;
        begin
            value = crc;
            for (i = 7; i >= 0; i = i - 1)
                value = {value[14:0], 1'b0} ^ ((value[15] ^ data[i]) ? 16'h1021 : 16'h0000);
            crc16_byte = value;
        end
    endfunction

    wire       header_char = char_valid && char_k && char_data == K27_7 && !char_error;

    reg [2:0]  state;
    reg [1:0]  frame_tag;
    reg        number_high;
    reg [5:0]  stub_count;
    reg [1:0]  byte_index;
    reg [31:0] stub_bytes;
    reg        stub_end;
    reg [15:0] crc;
    reg [7:0]  high_byte;
    reg [7:0]  count;
    reg        stubs_open, bad;
    reg        header_taken;

    // The queue takes a stub in the cycle after its last byte, and the next
    // byte is at least two cycles away. Only bit 32 of an end marker is read.
    assign stub_word = {stub_end, stub_bytes};

    wire in_frame = state != IDLE;

    // The deadline holds for most of a period, so its compare is registered.
    reg overdue;
    always @(posedge clk)
        overdue <= deadline && frame_tag == deadline_tag;
    wire abort = in_frame && !char_valid && (flush || !aligned || overdue);

    // A second header in the window makes the event bad and opens no frame,
    // so the lane writes one end marker per event.
    wire second_header = header_taken && window_open;

    always @(posedge clk) begin
        header_valid <= 1'b0;
        stub_write <= 1'b0;
        frame_done <= 1'b0;
        if (!window_open || flush)
            header_taken <= 1'b0;
        if (rst) begin
            state <= IDLE;
            stubs_open <= 1'b0;
            header_taken <= 1'b0;
            bad <= 1'b0;
            frame_tag <= 2'd0;
            done_tag <= 2'd0;
            frame_bad <= 1'b0;
            header_tag <= 2'd0;
            stub_count <= 6'd0;
            byte_index <= 2'd0;
        end else if (abort) begin
            // close a frame cut by its deadline, a flush or lost alignment
            state <= IDLE;
            frame_done <= 1'b1;
            frame_bad <= 1'b1;
            done_tag <= frame_tag;
            if (stubs_open) begin
                stub_write <= 1'b1;
                stub_end <= 1'b1;
                stubs_open <= 1'b0;
            end
        end else if (char_valid && header_char) begin
            // a header ends any open frame, which is then bad
            if (in_frame || second_header) begin
                frame_done <= 1'b1;
                frame_bad <= 1'b1;
                done_tag <= frame_tag;
                if (stubs_open) begin
                    stub_write <= 1'b1;
                    stub_end <= 1'b1;
                    stubs_open <= 1'b0;
                end
            end
            if (accept && !flush && window_open && !header_taken) begin
                state <= NUMBER_HIGH;
                frame_tag <= window_event[1:0];
                header_valid <= 1'b1;
                header_tag <= window_event[1:0];
                header_taken <= 1'b1;
                stubs_open <= 1'b1;
                crc <= 16'hFFFF;
                bad <= 1'b0;
                stub_count <= 6'd0;
                byte_index <= 2'd0;
            end else
                state <= IDLE;
        end else if (char_valid && in_frame) begin
            if (char_error)
                bad <= 1'b1;
            if (!char_k && state != CRC_HIGH && state != CRC_LOW)
                crc <= crc16_byte(crc, char_data);
            case (state)
                // window_event holds from the header to the end of the window
                NUMBER_HIGH: begin
                    number_high <= char_data == window_event[15:8];
                    if (char_k) bad <= 1'b1;
                    state <= NUMBER_LOW;
                end

                NUMBER_LOW: begin
                    if (char_k || !number_high || char_data != window_event[7:0])
                        bad <= 1'b1;
                    state <= STUBS;
                end

                // Stub k starts at a fixed position, so K28.5 there ends the
                // stubs. A code error ends them too, and drops the stub it is in.
                STUBS: begin
                    if (char_k || char_error) begin
                        stub_write <= 1'b1;
                        stub_end <= 1'b1;
                        stubs_open <= 1'b0;
                        if (byte_index != 2'd0 || (char_data != K28_5 && char_data != K29_7))
                            bad <= 1'b1;
                        state <= char_data == K29_7 ? COUNT : FILL;
                    end else if (stub_count == STUBS_MAX) begin
                        bad <= 1'b1;
                        stub_write <= 1'b1;
                        stub_end <= 1'b1;
                        stubs_open <= 1'b0;
                        state <= FILL;
                    end else begin
                        byte_index <= byte_index + 2'd1;
                        stub_bytes <= {stub_bytes[23:0], char_data};
                        if (byte_index == 2'd3) begin
                            stub_write <= !stub_full;
                            if (stub_full) bad <= 1'b1;
                            stub_end <= 1'b0;
                            stub_count <= stub_count + 6'd1;
                        end
                    end
                end

                FILL: begin
                    if (!char_k || (char_data != K28_5 && char_data != K29_7))
                        bad <= 1'b1;
                    if (char_k && char_data == K29_7)
                        state <= COUNT;
                end

                COUNT: begin
                    count <= char_data;
                    if (char_k) bad <= 1'b1;
                    state <= CRC_HIGH;
                end

                CRC_HIGH: begin
                    high_byte <= char_data;
                    if (char_k) bad <= 1'b1;
                    state <= CRC_LOW;
                end

                default: begin
                    state <= IDLE;
                    frame_done <= 1'b1;
                    done_tag <= frame_tag;
                    frame_bad <= bad || char_k || char_error
                              || {high_byte, char_data} != crc
                              || count != {2'b00, stub_count};
                end
            endcase
        end
    end
endmodule
