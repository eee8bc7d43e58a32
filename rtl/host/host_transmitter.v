// Frame transmitter and RGMII transmit
`default_nettype none

module host_transmitter (
    input  wire        clk,
    input  wire        rst,

    input  wire [47:0] mac_address,
    input  wire [31:0] ip_address,

    // answer from the engine, peer address held by the receiver until the frame is released
    input  wire        tx_start,
    input  wire        tx_arp,
    input  wire [47:0] peer_mac,
    input  wire [31:0] peer_ip,
    input  wire [15:0] peer_port,
    input  wire [8:0]  tx_base,
    input  wire [10:0] tx_length,
    output reg         tx_busy,
    output reg  [8:0]  store_address,
    input  wire [31:0] store_data,
    output reg         count_sent,

    // RGMII
    output wire        rgmii_tx_clk,
    output wire [3:0]  rgmii_txd,
    output wire        rgmii_tx_ctl
);

    localparam [15:0] UDP_PORT = 16'd19540;

    localparam IDLE     = 3'd0;
    localparam PREAMBLE = 3'd1;
    localparam FRAME    = 3'd2;
    localparam FCS      = 3'd3;
    localparam GAP      = 3'd4;

    reg [2:0]  state;
    reg [10:0] index;
    reg [3:0]  step;
    reg        arp;
    reg [10:0] length;
    reg [8:0]  base;
    reg [19:0] ip_sum;
    reg [15:0] ip_checksum;
    reg [31:0] word;
    reg [31:0] crc;
    reg [7:0]  tx_data;
    reg        tx_enable;

    reg [10:0] data_end;
    reg [10:0] frame_end;
    reg [7:0]  quarter_stage_0;
    reg [7:0]  quarter_stage_1;
    reg [7:0]  quarter_stage_2;
    reg [1:0]  quarter_select;
    reg [7:0]  payload_stage;
    reg        header_select;
    reg        payload_select;
    reg [7:0]  pipe;

    reg  [15:0] ip_total;
    reg  [15:0] udp_total;
    wire [1:0]  lane       = index[1:0] ^ 2'b10;

    // Header bytes, UDP answer or ARP reply. Each 16-byte quarter is chosen apart and the
    // quarter one stage later, to keep the multiplexer shallow.
    function [7:0] header_at;
        input [5:0] position;
        begin
            case (position)
                6'd0:  header_at = peer_mac[47:40];
                6'd1:  header_at = peer_mac[39:32];
                6'd2:  header_at = peer_mac[31:24];
                6'd3:  header_at = peer_mac[23:16];
                6'd4:  header_at = peer_mac[15:8];
                6'd5:  header_at = peer_mac[7:0];
                6'd6:  header_at = mac_address[47:40];
                6'd7:  header_at = mac_address[39:32];
                6'd8:  header_at = mac_address[31:24];
                6'd9:  header_at = mac_address[23:16];
                6'd10: header_at = mac_address[15:8];
                6'd11: header_at = mac_address[7:0];
                6'd12: header_at = 8'h08;
                6'd13: header_at = arp ? 8'h06 : 8'h00;
                default: begin
                    if (arp) begin
                        case (position)
                            6'd15: header_at = 8'h01;
                            6'd16: header_at = 8'h08;
                            6'd18: header_at = 8'h06;
                            6'd19: header_at = 8'h04;
                            6'd21: header_at = 8'h02;
                            6'd22: header_at = mac_address[47:40];
                            6'd23: header_at = mac_address[39:32];
                            6'd24: header_at = mac_address[31:24];
                            6'd25: header_at = mac_address[23:16];
                            6'd26: header_at = mac_address[15:8];
                            6'd27: header_at = mac_address[7:0];
                            6'd28: header_at = ip_address[31:24];
                            6'd29: header_at = ip_address[23:16];
                            6'd30: header_at = ip_address[15:8];
                            6'd31: header_at = ip_address[7:0];
                            6'd32: header_at = peer_mac[47:40];
                            6'd33: header_at = peer_mac[39:32];
                            6'd34: header_at = peer_mac[31:24];
                            6'd35: header_at = peer_mac[23:16];
                            6'd36: header_at = peer_mac[15:8];
                            6'd37: header_at = peer_mac[7:0];
                            6'd38: header_at = peer_ip[31:24];
                            6'd39: header_at = peer_ip[23:16];
                            6'd40: header_at = peer_ip[15:8];
                            6'd41: header_at = peer_ip[7:0];
                            default: header_at = 8'h00;
                        endcase
                    end else begin
                        case (position)
                            6'd14: header_at = 8'h45;
                            6'd16: header_at = ip_total[15:8];
                            6'd17: header_at = ip_total[7:0];
                            6'd20: header_at = 8'h40;
                            6'd22: header_at = 8'h40;
                            6'd23: header_at = 8'h11;
                            6'd24: header_at = ip_checksum[15:8];
                            6'd25: header_at = ip_checksum[7:0];
                            6'd26: header_at = ip_address[31:24];
                            6'd27: header_at = ip_address[23:16];
                            6'd28: header_at = ip_address[15:8];
                            6'd29: header_at = ip_address[7:0];
                            6'd30: header_at = peer_ip[31:24];
                            6'd31: header_at = peer_ip[23:16];
                            6'd32: header_at = peer_ip[15:8];
                            6'd33: header_at = peer_ip[7:0];
                            6'd34: header_at = UDP_PORT[15:8];
                            6'd35: header_at = UDP_PORT[7:0];
                            6'd36: header_at = peer_port[15:8];
                            6'd37: header_at = peer_port[7:0];
                            6'd38: header_at = udp_total[15:8];
                            6'd39: header_at = udp_total[7:0];
                            default: header_at = 8'h00;
                        endcase
                    end
                end
            endcase
        end
    endfunction

    wire [7:0] quarter_0 = header_at({2'd0, index[3:0]});
    wire [7:0] quarter_1 = header_at({2'd1, index[3:0]});
    wire [7:0] quarter_2 = header_at({2'd2, index[3:0]});

    reg [7:0] payload_byte;

    always @(*) begin
        case (lane)
            2'd0: payload_byte = word[31:24];
            2'd1: payload_byte = word[23:16];
            2'd2: payload_byte = word[15:8];
            default: payload_byte = word[7:0];
        endcase
    end

    reg [7:0] header_stage;

    always @(*) begin
        case (quarter_select)
            2'd0: header_stage = quarter_stage_0;
            2'd1: header_stage = quarter_stage_1;
            default: header_stage = quarter_stage_2;
        endcase
    end

    wire [7:0] frame_byte = header_select ? header_stage : payload_select ? payload_stage : 8'h00;

    wire [31:0] crc_next;

    // A byte takes three stages: header and payload candidates, then the chosen byte in pipe,
    // then the pins and the CRC. This keeps the header multiplexer, the choice and the CRC in
    // separate cycles.
    crc32_byte frame_crc (
        .crc_in  (crc),
        .data    (pipe),
        .crc_out (crc_next)
    );

    always @(posedge clk) begin
        quarter_stage_0 <= quarter_0;
        quarter_stage_1 <= quarter_1;
        quarter_stage_2 <= quarter_2;
        quarter_select  <= index[5:4];
        payload_stage  <= payload_byte;
        header_select  <= index < 11'd42;
        payload_select <= index < data_end;
    end

    // The checksum terms are added one per preamble byte: the fixed words 0x4500, 0x4000 and
    // 0x4011 sum to 0xC511, then the total length and both addresses.
    always @(posedge clk) begin
        count_sent <= 1'b0;
        if (rst) begin
            state     <= IDLE;
            tx_busy   <= 1'b0;
            tx_enable <= 1'b0;
            tx_data   <= 8'd0;
        end else begin
            case (state)
                IDLE: begin
                    tx_enable <= 1'b0;
                    tx_data   <= 8'd0;
                    if (tx_start) begin
                        tx_busy   <= 1'b1;
                        arp       <= tx_arp;
                        base      <= tx_base;
                        length    <= tx_arp ? 11'd0 : tx_length;
                        ip_total  <= {5'd0, tx_length} + 16'd28;
                        udp_total <= {5'd0, tx_length} + 16'd8;
                        step      <= 4'd0;
                        ip_sum    <= 20'h0C511;
                        state     <= PREAMBLE;
                    end
                end

                PREAMBLE: begin
                    step      <= step + 4'd1;
                    tx_enable <= 1'b1;
                    tx_data   <= step == 4'd7 ? 8'hD5 : 8'h55;
                    case (step)
                        4'd0: ip_sum <= ip_sum + {4'd0, ip_total};
                        4'd1: ip_sum <= ip_sum + {4'd0, ip_address[31:16]};
                        4'd2: ip_sum <= ip_sum + {4'd0, ip_address[15:0]};
                        4'd3: ip_sum <= ip_sum + {4'd0, peer_ip[31:16]};
                        4'd4: ip_sum <= ip_sum + {4'd0, peer_ip[15:0]};
                        4'd5: begin
                            ip_sum    <= {4'd0, ip_sum[15:0]} + {16'd0, ip_sum[19:16]};
                            data_end  <= length + 11'd42;
                            index     <= 11'd0;
                        end
                        4'd6: begin
                            ip_checksum <= ~(ip_sum[15:0] + {15'd0, ip_sum[16]});
                            frame_end   <= (data_end < 11'd60 ? 11'd60 : data_end) + 11'd1;
                            index       <= 11'd1;
                        end
                        default: begin
                            pipe  <= frame_byte;
                            index <= 11'd2;
                            crc   <= 32'hFFFF_FFFF;
                            state <= FRAME;
                        end
                    endcase
                end

                FRAME: begin
                    tx_data <= pipe;
                    crc     <= crc_next;
                    pipe    <= frame_byte;
                    index   <= index + 11'd1;

                    // Fetch payload words three cycles ahead of their first byte.
                    if (index == 11'd38)
                        store_address <= base;
                    if (index == 11'd41 || (index >= 11'd42 && lane == 2'd3)) begin
                        word          <= store_data;
                        store_address <= store_address + 9'd1;
                    end

                    if (index == frame_end) begin
                        step  <= 4'd0;
                        state <= FCS;
                    end
                end

                FCS: begin
                    step    <= step + 4'd1;
                    crc     <= {8'd0, crc[31:8]};
                    tx_data <= ~crc[7:0];
                    if (step == 4'd3) begin
                        step  <= 4'd0;
                        state <= GAP;
                    end
                end

                default: begin
                    // inter-frame gap of 12 bytes
                    tx_enable <= 1'b0;
                    tx_data   <= 8'd0;
                    step      <= step + 4'd1;
                    if (step == 4'd0)
                        count_sent <= 1'b1;
                    if (step == 4'd11) begin
                        tx_busy <= 1'b0;
                        state   <= IDLE;
                    end
                end
            endcase
        end
    end

    // RGMII pins: bits 3:0 from the rising edge, 7:4 from the falling edge. The clock leaves
    // edge-aligned with the data, and the PHY's transmit delay centres it.
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : data_pin
            host_ddr_out drive (
                .clk  (clk),
                .rise (tx_data[i]),
                .fall (tx_data[i + 4]),
                .pin  (rgmii_txd[i])
            );
        end
    endgenerate

    host_ddr_out control_drive (
        .clk  (clk),
        .rise (tx_enable),
        .fall (tx_enable),
        .pin  (rgmii_tx_ctl)
    );

    host_ddr_out clock_drive (
        .clk  (clk),
        .rise (1'b1),
        .fall (1'b0),
        .pin  (rgmii_tx_clk)
    );

endmodule
