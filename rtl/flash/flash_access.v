// Flash read, program and erase sequences
`default_nettype none

module flash_access #(
    parameter [11:0] BUSY_TICKS = 12'd3000
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        tick,

    // one access at a time
    input  wire        access_start,
    input  wire [1:0]  access_kind,
    input  wire [23:0] access_address,
    input  wire [23:0] access_length,
    output reg         access_done,
    output reg         access_failed,

    // read data, one byte at a time
    output reg         read_valid,
    output reg  [7:0]  read_byte,
    input  wire        read_ready,
    input  wire        read_abort,

    // program data, valid at most six cycles after its index
    output reg  [7:0]  program_index,
    input  wire [7:0]  program_byte,

    // controller
    input  wire        op_idle,
    output reg         op_start,
    output reg  [2:0]  op_kind,
    output reg  [7:0]  op_byte,
    input  wire        op_done,
    input  wire [7:0]  op_result
);

    // wait from a new program index to the use of its byte
    localparam [2:0] FETCH_CYCLES = 3'd5;

    localparam KIND_READ    = 2'd0;
    localparam KIND_PROGRAM = 2'd1;
    localparam KIND_ERASE   = 2'd2;
    localparam KIND_POLL    = 2'd3;

    localparam OP_SELECT       = 3'd0;
    localparam OP_DESELECT     = 3'd1;
    localparam OP_SEND         = 3'd2;
    localparam OP_RECEIVE      = 3'd3;
    localparam OP_DUMMY        = 3'd4;
    localparam OP_RECEIVE_QUAD = 3'd5;

    // command set of the flash
    localparam [7:0] CMD_WRITE_ENABLE = 8'h06;
    localparam [7:0] CMD_READ_STATUS  = 8'h05;
    localparam [7:0] CMD_QUAD_READ    = 8'h6B;
    localparam [7:0] CMD_PAGE_PROGRAM = 8'h02;
    localparam [7:0] CMD_SECTOR_ERASE = 8'hD8;
    localparam [7:0] CMD_READ_STATUS_2  = 8'h35;
    localparam [7:0] CMD_WRITE_STATUS_2 = 8'h31;
    localparam [7:0] QUAD_ENABLE        = 8'h02;

    localparam [4:0] S_IDLE         = 5'd0;
    localparam [4:0] S_WREN_SELECT  = 5'd1;
    localparam [4:0] S_WREN_SEND    = 5'd2;
    localparam [4:0] S_WREN_END     = 5'd3;
    localparam [4:0] S_WEL_SELECT   = 5'd4;
    localparam [4:0] S_WEL_SEND     = 5'd5;
    localparam [4:0] S_WEL_RECEIVE  = 5'd6;
    localparam [4:0] S_WEL_END      = 5'd7;
    localparam [4:0] S_CMD_SELECT   = 5'd8;
    localparam [4:0] S_CMD_SEND     = 5'd9;
    localparam [4:0] S_ADDRESS      = 5'd10;
    localparam [4:0] S_DUMMY        = 5'd11;
    localparam [4:0] S_READ         = 5'd12;
    localparam [4:0] S_READ_WAIT    = 5'd13;
    localparam [4:0] S_FETCH        = 5'd14;
    localparam [4:0] S_WRITE        = 5'd15;
    localparam [4:0] S_CMD_END      = 5'd16;
    localparam [4:0] S_POLL_SELECT  = 5'd17;
    localparam [4:0] S_POLL_SEND    = 5'd18;
    localparam [4:0] S_POLL_RECEIVE = 5'd19;
    localparam [4:0] S_POLL_END     = 5'd20;
    localparam [4:0] S_QE_SELECT    = 5'd21;
    localparam [4:0] S_QE_SEND      = 5'd22;
    localparam [4:0] S_QE_RECEIVE   = 5'd23;
    localparam [4:0] S_QE_END       = 5'd24;
    localparam [4:0] S_QE_WRITE     = 5'd25;

    reg [4:0]  state;
    reg        issued;
    reg [1:0]  kind;
    reg [23:0] address;
    reg [23:0] remaining;
    reg [1:0]  address_bytes;
    reg [2:0]  fetch_wait;
    reg [11:0] poll_timer;
    reg        failed;
    reg        remaining_zero, remaining_one;
    reg  [7:0] status_2;
    reg        quad_written;

    // Issue the operation of the state once, and tell when it has ended
    wire step = issued && op_done;

    // The count changes at least two cycles before it is looked at
    always @(posedge clk) begin
        remaining_zero <= remaining == 24'd0;
        remaining_one  <= remaining == 24'd1;
    end

    always @(posedge clk) begin
        op_start    <= 1'b0;
        access_done <= 1'b0;

        if (rst) begin
            state         <= S_IDLE;
            issued        <= 1'b0;
            read_valid    <= 1'b0;
            access_failed <= 1'b0;
            failed        <= 1'b0;
            program_index <= 8'd0;
        end else begin
            if (op_start)
                issued <= 1'b1;
            else if (op_done)
                issued <= 1'b0;

            if (tick && poll_timer != 12'd0)
                poll_timer <= poll_timer - 12'd1;

            case (state)
                S_IDLE: begin
                    if (access_start) begin
                        kind          <= access_kind;
                        address       <= access_address;
                        remaining     <= access_length;
                        failed        <= 1'b0;
                        program_index <= 8'd0;
                        poll_timer    <= BUSY_TICKS;
                        quad_written  <= 1'b0;
                        state <= access_kind == KIND_READ ? S_CMD_SELECT
                               : access_kind == KIND_POLL ? S_POLL_SELECT : S_WREN_SELECT;
                    end
                end

                // write enable, then check that the flash took it
                S_WREN_SELECT, S_WEL_SELECT, S_CMD_SELECT, S_POLL_SELECT, S_QE_SELECT: begin
                    if (!issued && !op_start && op_idle) begin
                        op_start <= 1'b1;
                        op_kind  <= OP_SELECT;
                    end
                    if (step)
                        state <= state == S_WREN_SELECT ? S_WREN_SEND
                               : state == S_WEL_SELECT ? S_WEL_SEND
                               : state == S_CMD_SELECT ? S_CMD_SEND
                               : state == S_QE_SELECT ? S_QE_SEND : S_POLL_SEND;
                end

                S_WREN_SEND, S_WEL_SEND, S_POLL_SEND: begin
                    if (!issued && !op_start) begin
                        op_start <= 1'b1;
                        op_kind  <= OP_SEND;
                        op_byte  <= state == S_WREN_SEND ? CMD_WRITE_ENABLE : CMD_READ_STATUS;
                    end
                    if (step)
                        state <= state == S_WREN_SEND ? S_WREN_END
                               : state == S_WEL_SEND ? S_WEL_RECEIVE : S_POLL_RECEIVE;
                end

                S_WREN_END: begin
                    if (!issued && !op_start) begin
                        op_start <= 1'b1;
                        op_kind  <= OP_DESELECT;
                    end
                    if (step)
                        state <= S_WEL_SELECT;
                end

                S_WEL_RECEIVE: begin
                    if (!issued && !op_start) begin
                        op_start <= 1'b1;
                        op_kind  <= OP_RECEIVE;
                        op_byte  <= 8'd0;
                    end
                    if (step) begin
                        failed <= !op_result[1];
                        state  <= S_WEL_END;
                    end
                end

                S_WEL_END: begin
                    if (!issued && !op_start) begin
                        op_start <= 1'b1;
                        op_kind  <= OP_DESELECT;
                    end
                    if (step)
                        state <= failed ? S_IDLE : S_CMD_SELECT;
                    if (step && failed) begin
                        access_done   <= 1'b1;
                        access_failed <= 1'b1;
                    end
                end

                // command and address
                S_CMD_SEND: begin
                    if (!issued && !op_start) begin
                        op_start <= 1'b1;
                        op_kind  <= OP_SEND;
                        op_byte  <= kind == KIND_READ ? CMD_QUAD_READ
                                  : kind == KIND_ERASE ? CMD_SECTOR_ERASE
                                  : kind == KIND_POLL ? CMD_WRITE_STATUS_2 : CMD_PAGE_PROGRAM;
                    end
                    if (step) begin
                        address_bytes <= 2'd2;
                        state         <= kind == KIND_POLL ? S_QE_WRITE : S_ADDRESS;
                    end
                end

                // Write status register 2 back with QE set. Its lock bits are one-time
                // programmable, so every other bit keeps the value just read.
                S_QE_WRITE: begin
                    if (!issued && !op_start) begin
                        op_start <= 1'b1;
                        op_kind  <= OP_SEND;
                        op_byte  <= status_2 | QUAD_ENABLE;
                    end
                    if (step) begin
                        quad_written <= 1'b1;
                        state        <= S_CMD_END;
                    end
                end

                S_ADDRESS: begin
                    if (!issued && !op_start) begin
                        op_start <= 1'b1;
                        op_kind  <= OP_SEND;
                        op_byte  <= address[23:16];
                        address  <= {address[15:0], 8'd0};
                    end
                    if (step) begin
                        address_bytes <= address_bytes - 2'd1;
                        if (address_bytes == 2'd0)
                            state <= kind == KIND_READ ? S_DUMMY
                                   : kind == KIND_PROGRAM ? S_FETCH : S_CMD_END;
                        fetch_wait <= FETCH_CYCLES;
                    end
                end

                S_DUMMY: begin
                    if (!issued && !op_start) begin
                        op_start <= 1'b1;
                        op_kind  <= OP_DUMMY;
                    end
                    if (step)
                        state <= S_READ;
                end

                // read data until the length is done or the reader stops
                S_READ: begin
                    if (remaining_zero || read_abort) begin
                        state <= S_CMD_END;
                    end else begin
                        if (!issued && !op_start) begin
                            op_start <= 1'b1;
                            op_kind  <= OP_RECEIVE_QUAD;
                        end
                        if (step) begin
                            read_valid <= 1'b1;
                            read_byte  <= op_result;
                            remaining  <= remaining - 24'd1;
                            state      <= S_READ_WAIT;
                        end
                    end
                end

                S_READ_WAIT: begin
                    if (read_ready) begin
                        read_valid <= 1'b0;
                        state      <= S_READ;
                    end
                end

                // Wait for the data, and for one more cycle in case the buffer was busy
                S_FETCH: begin
                    fetch_wait <= fetch_wait - 3'd1;
                    if (fetch_wait == 3'd0)
                        state <= S_WRITE;
                end

                S_WRITE: begin
                    if (!issued && !op_start) begin
                        op_start <= 1'b1;
                        op_kind  <= OP_SEND;
                        op_byte  <= program_byte;
                    end
                    if (step) begin
                        remaining     <= remaining - 24'd1;
                        program_index <= program_index + 8'd1;
                        fetch_wait    <= FETCH_CYCLES;
                        state         <= remaining_one ? S_CMD_END : S_FETCH;
                    end
                end

                S_CMD_END: begin
                    if (!issued && !op_start) begin
                        op_start <= 1'b1;
                        op_kind  <= OP_DESELECT;
                    end
                    if (step) begin
                        poll_timer <= BUSY_TICKS;
                        if (kind == KIND_READ) begin
                            access_done   <= 1'b1;
                            access_failed <= 1'b0;
                            state         <= S_IDLE;
                        end else begin
                            state <= S_POLL_SELECT;
                        end
                    end
                end

                // read the status until the busy bit clears or the time is up
                S_POLL_RECEIVE: begin
                    if (!issued && !op_start) begin
                        op_start <= 1'b1;
                        op_kind  <= OP_RECEIVE;
                        op_byte  <= 8'd0;
                    end
                    if (step && (!op_result[0] || poll_timer == 12'd0)) begin
                        failed <= op_result[0];
                        state  <= S_POLL_END;
                    end
                end

                S_POLL_END: begin
                    if (!issued && !op_start) begin
                        op_start <= 1'b1;
                        op_kind  <= OP_DESELECT;
                    end
                    if (step) begin
                        if (kind == KIND_POLL && !failed) begin
                            state <= S_QE_SELECT;
                        end else begin
                            access_done   <= 1'b1;
                            access_failed <= failed;
                            state         <= S_IDLE;
                        end
                    end
                end

                // after the start-up poll, check the quad enable bit and set it once
                S_QE_SEND: begin
                    if (!issued && !op_start) begin
                        op_start <= 1'b1;
                        op_kind  <= OP_SEND;
                        op_byte  <= CMD_READ_STATUS_2;
                    end
                    if (step)
                        state <= S_QE_RECEIVE;
                end

                S_QE_RECEIVE: begin
                    if (!issued && !op_start) begin
                        op_start <= 1'b1;
                        op_kind  <= OP_RECEIVE;
                        op_byte  <= 8'd0;
                    end
                    if (step) begin
                        status_2 <= op_result;
                        state    <= S_QE_END;
                    end
                end

                S_QE_END: begin
                    if (!issued && !op_start) begin
                        op_start <= 1'b1;
                        op_kind  <= OP_DESELECT;
                    end
                    if (step) begin
                        if (status_2[1] || quad_written) begin
                            access_done   <= 1'b1;
                            access_failed <= !status_2[1];
                            state         <= S_IDLE;
                        end else begin
                            state <= S_WREN_SELECT;
                        end
                    end
                end

                default: state <= S_IDLE;
            endcase
        end
    end

endmodule
