// RGMII receive
`default_nettype none

module host_rgmii_rx (
    input  wire       rx_clk,
    input  wire       rx_hold,
    input  wire [3:0] rgmii_rxd,
    input  wire       rgmii_rx_ctl,

    output reg        fifo_write,
    output reg  [9:0] fifo_word,
    input  wire       fifo_almost_full
);

    localparam [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

    localparam IDLE     = 2'd0;
    localparam PREAMBLE = 2'd1;
    localparam DATA     = 2'd2;
    localparam SKIP     = 2'd3;

    // eth_rx reset
    wire rst_rx;

    reset_sync rx_reset (
        .clk  (rx_clk),
        .hold (rx_hold),
        .rst  (rst_rx)
    );

    // capture both edges
    wire [3:0] rise;
    wire [3:0] fall;
    wire       control_rise;
    wire       control_fall;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : data_pin
            host_ddr_in capture (
                .clk  (rx_clk),
                .pin  (rgmii_rxd[i]),
                .rise (rise[i]),
                .fall (fall[i])
            );
        end
    endgenerate

    host_ddr_in control_capture (
        .clk  (rx_clk),
        .pin  (rgmii_rx_ctl),
        .rise (control_rise),
        .fall (control_fall)
    );

    reg [7:0] data;
    reg       valid;
    reg       error;

    always @(posedge rx_clk) begin
        data  <= {fall, rise};
        valid <= control_rise;
        error <= control_rise ^ control_fall;
    end

    // frame
    reg [1:0]  state;
    reg        first;
    reg        errored;
    reg        cut;
    reg [31:0] crc;
    wire [31:0] crc_next;

    crc32_byte frame_crc (
        .crc_in  (crc),
        .data    (data),
        .crc_out (crc_next)
    );

    // Write each byte with a first-byte flag, then an end word whose bit 0 is the FCS result.
    // A frame cut by a full FIFO or a reset has no end word and is dropped at the next first byte.
    always @(posedge rx_clk) begin
        fifo_write <= 1'b0;
        if (rst_rx) begin
            state <= IDLE;
            first <= 1'b0;
            cut   <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (valid)
                        state <= data == 8'h55 ? PREAMBLE : SKIP;
                end
                PREAMBLE: begin
                    if (!valid)
                        state <= IDLE;
                    else if (data == 8'hD5) begin
                        state   <= DATA;
                        first   <= 1'b1;
                        errored <= 1'b0;
                        cut     <= 1'b0;
                        crc     <= 32'hFFFF_FFFF;
                    end else if (data != 8'h55)
                        state <= SKIP;
                end
                DATA: begin
                    if (valid) begin
                        first   <= 1'b0;
                        crc     <= crc_next;
                        errored <= errored || error;
                        if (cut || fifo_almost_full)
                            cut <= 1'b1;
                        else begin
                            fifo_write <= 1'b1;
                            fifo_word  <= {first, 1'b0, data};
                        end
                    end else begin
                        state <= IDLE;
                        if (!cut && !fifo_almost_full) begin
                            fifo_write <= 1'b1;
                            fifo_word  <= {2'b01, 7'd0, crc == CRC_RESIDUE && !errored};
                        end
                    end
                end
                default: begin
                    if (!valid)
                        state <= IDLE;
                end
            endcase
        end
    end

endmodule
