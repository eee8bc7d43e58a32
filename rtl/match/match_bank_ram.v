// Pattern RAM of one engine
`default_nettype none

module match_bank_ram #(
    // ENGINE picks the EBR contents in synthesis only
    /* verilator lint_off UNUSEDPARAM */
    parameter [3:0] ENGINE = 4'd0,
    /* verilator lint_on UNUSEDPARAM */
    parameter INIT_FILE = ""
) (
    input  wire         clk,
    input  wire [1:0]   write_lane,
    input  wire [8:0]   write_address,
    input  wire [53:0]  write_data,
    input  wire [8:0]   read_address,
    output wire [107:0] read_data
);

    localparam ADDRESSES = 448;

    // Use the behavioural model when BEHAVIOURAL_EBR is defined, so the
    // synthesis branches of the other files can be simulated on their own
`ifdef SYNTHESIS
`ifndef BEHAVIOURAL_EBR
`define MATCH_BANK_EBR
`endif
`endif

`ifdef MATCH_BANK_EBR

    // Instantiate the EBR with its output register, which Yosys does not
    // infer. Without it the 4.3 ns clock-to-output of the read port leaves
    // too little of the 5 ns cycle for the route to the next register. The
    // contents come from match_bank_init.vh, written from the model's engine
    // files by match_bank_init.py, so INIT_FILE is not read here.
`include "match_bank_init.vh"

    function [319:0] initval;
        input [ADDRESSES*36-1:0] words;
        input integer slice;
        integer i, half;
        begin
            initval = 320'd0;
            for (i = 0; i < 16; i = i + 1) begin
                half = 16 * slice + i;
                if (half < 2 * ADDRESSES)
                    initval[20 * i +: 18] = words[18 * half +: 18];
            end
        end
    endfunction

    wire [107:0] both = {write_data, write_data};
    genvar p;

    generate
        for (p = 0; p < 3; p = p + 1) begin : part
            localparam [ADDRESSES*36-1:0] WORDS = bank_words(3 * ENGINE + p);
            wire [35:0] data = both[36 * p +: 36];
            wire [3:0]  byte_write = p == 0 ? {4{write_lane[0]}}
                                   : p == 1 ? {{2{write_lane[1]}}, {2{write_lane[0]}}}
                                   : {4{write_lane[1]}};

            DP16KD #(
                .DATA_WIDTH_A(36),
                .DATA_WIDTH_B(36),
                .REGMODE_A("OUTREG"),
                .REGMODE_B("OUTREG"),
                .RESETMODE("SYNC"),
                .ASYNC_RESET_RELEASE("SYNC"),
                .WRITEMODE_A("NORMAL"),
                .WRITEMODE_B("NORMAL"),
                .CSDECODE_A("0b000"),
                .CSDECODE_B("0b000"),
                .CLKAMUX("CLKA"),
                .CLKBMUX("CLKB"),
                .GSR("DISABLED"),
                .INITVAL_00(initval(WORDS, 0)),
                .INITVAL_01(initval(WORDS, 1)),
                .INITVAL_02(initval(WORDS, 2)),
                .INITVAL_03(initval(WORDS, 3)),
                .INITVAL_04(initval(WORDS, 4)),
                .INITVAL_05(initval(WORDS, 5)),
                .INITVAL_06(initval(WORDS, 6)),
                .INITVAL_07(initval(WORDS, 7)),
                .INITVAL_08(initval(WORDS, 8)),
                .INITVAL_09(initval(WORDS, 9)),
                .INITVAL_0A(initval(WORDS, 10)),
                .INITVAL_0B(initval(WORDS, 11)),
                .INITVAL_0C(initval(WORDS, 12)),
                .INITVAL_0D(initval(WORDS, 13)),
                .INITVAL_0E(initval(WORDS, 14)),
                .INITVAL_0F(initval(WORDS, 15)),
                .INITVAL_10(initval(WORDS, 16)),
                .INITVAL_11(initval(WORDS, 17)),
                .INITVAL_12(initval(WORDS, 18)),
                .INITVAL_13(initval(WORDS, 19)),
                .INITVAL_14(initval(WORDS, 20)),
                .INITVAL_15(initval(WORDS, 21)),
                .INITVAL_16(initval(WORDS, 22)),
                .INITVAL_17(initval(WORDS, 23)),
                .INITVAL_18(initval(WORDS, 24)),
                .INITVAL_19(initval(WORDS, 25)),
                .INITVAL_1A(initval(WORDS, 26)),
                .INITVAL_1B(initval(WORDS, 27)),
                .INITVAL_1C(initval(WORDS, 28)),
                .INITVAL_1D(initval(WORDS, 29)),
                .INITVAL_1E(initval(WORDS, 30)),
                .INITVAL_1F(initval(WORDS, 31)),
                .INITVAL_20(initval(WORDS, 32)),
                .INITVAL_21(initval(WORDS, 33)),
                .INITVAL_22(initval(WORDS, 34)),
                .INITVAL_23(initval(WORDS, 35)),
                .INITVAL_24(initval(WORDS, 36)),
                .INITVAL_25(initval(WORDS, 37)),
                .INITVAL_26(initval(WORDS, 38)),
                .INITVAL_27(initval(WORDS, 39)),
                .INITVAL_28(initval(WORDS, 40)),
                .INITVAL_29(initval(WORDS, 41)),
                .INITVAL_2A(initval(WORDS, 42)),
                .INITVAL_2B(initval(WORDS, 43)),
                .INITVAL_2C(initval(WORDS, 44)),
                .INITVAL_2D(initval(WORDS, 45)),
                .INITVAL_2E(initval(WORDS, 46)),
                .INITVAL_2F(initval(WORDS, 47)),
                .INITVAL_30(initval(WORDS, 48)),
                .INITVAL_31(initval(WORDS, 49)),
                .INITVAL_32(initval(WORDS, 50)),
                .INITVAL_33(initval(WORDS, 51)),
                .INITVAL_34(initval(WORDS, 52)),
                .INITVAL_35(initval(WORDS, 53)),
                .INITVAL_36(initval(WORDS, 54)),
                .INITVAL_37(initval(WORDS, 55)),
                .INITVAL_38(initval(WORDS, 56)),
                .INITVAL_39(initval(WORDS, 57)),
                .INITVAL_3A(initval(WORDS, 58)),
                .INITVAL_3B(initval(WORDS, 59)),
                .INITVAL_3C(initval(WORDS, 60)),
                .INITVAL_3D(initval(WORDS, 61)),
                .INITVAL_3E(initval(WORDS, 62)),
                .INITVAL_3F(initval(WORDS, 63))
            ) ebr (
                .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0),
                .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
                .ADA0(byte_write[0]), .ADA1(byte_write[1]), .ADA2(byte_write[2]), .ADA3(byte_write[3]),
                .ADA4(1'b0),
                .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
                .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
                .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0), .ADB4(1'b0),
                .ADA5(write_address[0]), .ADB5(read_address[0]),
                .ADA6(write_address[1]), .ADB6(read_address[1]),
                .ADA7(write_address[2]), .ADB7(read_address[2]),
                .ADA8(write_address[3]), .ADB8(read_address[3]),
                .ADA9(write_address[4]), .ADB9(read_address[4]),
                .ADA10(write_address[5]), .ADB10(read_address[5]),
                .ADA11(write_address[6]), .ADB11(read_address[6]),
                .ADA12(write_address[7]), .ADB12(read_address[7]),
                .ADA13(write_address[8]), .ADB13(read_address[8]),
                .DIA0(data[0]), .DIB0(data[18]),
                .DIA1(data[1]), .DIB1(data[19]),
                .DIA2(data[2]), .DIB2(data[20]),
                .DIA3(data[3]), .DIB3(data[21]),
                .DIA4(data[4]), .DIB4(data[22]),
                .DIA5(data[5]), .DIB5(data[23]),
                .DIA6(data[6]), .DIB6(data[24]),
                .DIA7(data[7]), .DIB7(data[25]),
                .DIA8(data[8]), .DIB8(data[26]),
                .DIA9(data[9]), .DIB9(data[27]),
                .DIA10(data[10]), .DIB10(data[28]),
                .DIA11(data[11]), .DIB11(data[29]),
                .DIA12(data[12]), .DIB12(data[30]),
                .DIA13(data[13]), .DIB13(data[31]),
                .DIA14(data[14]), .DIB14(data[32]),
                .DIA15(data[15]), .DIB15(data[33]),
                .DIA16(data[16]), .DIB16(data[34]),
                .DIA17(data[17]), .DIB17(data[35]),
                .DOA0(read_data[36 * p + 0]), .DOB0(read_data[36 * p + 18]),
                .DOA1(read_data[36 * p + 1]), .DOB1(read_data[36 * p + 19]),
                .DOA2(read_data[36 * p + 2]), .DOB2(read_data[36 * p + 20]),
                .DOA3(read_data[36 * p + 3]), .DOB3(read_data[36 * p + 21]),
                .DOA4(read_data[36 * p + 4]), .DOB4(read_data[36 * p + 22]),
                .DOA5(read_data[36 * p + 5]), .DOB5(read_data[36 * p + 23]),
                .DOA6(read_data[36 * p + 6]), .DOB6(read_data[36 * p + 24]),
                .DOA7(read_data[36 * p + 7]), .DOB7(read_data[36 * p + 25]),
                .DOA8(read_data[36 * p + 8]), .DOB8(read_data[36 * p + 26]),
                .DOA9(read_data[36 * p + 9]), .DOB9(read_data[36 * p + 27]),
                .DOA10(read_data[36 * p + 10]), .DOB10(read_data[36 * p + 28]),
                .DOA11(read_data[36 * p + 11]), .DOB11(read_data[36 * p + 29]),
                .DOA12(read_data[36 * p + 12]), .DOB12(read_data[36 * p + 30]),
                .DOA13(read_data[36 * p + 13]), .DOB13(read_data[36 * p + 31]),
                .DOA14(read_data[36 * p + 14]), .DOB14(read_data[36 * p + 32]),
                .DOA15(read_data[36 * p + 15]), .DOB15(read_data[36 * p + 33]),
                .DOA16(read_data[36 * p + 16]), .DOB16(read_data[36 * p + 34]),
                .DOA17(read_data[36 * p + 17]), .DOB17(read_data[36 * p + 35])
            );
        end
    endgenerate

`else

    // Behavioural model with the same two-cycle read
    (* no_rw_check *)
    reg [107:0] bits [0:511];
    reg [107:0] read_word, read_register;

    generate
        if (INIT_FILE != "") begin : init
            initial $readmemh(INIT_FILE, bits, 0, ADDRESSES - 1);
        end
    endgenerate

    always @(posedge clk) begin
        if (write_lane[0])
            bits[write_address][53:0] <= write_data;
        if (write_lane[1])
            bits[write_address][107:54] <= write_data;
        read_word <= bits[read_address];
        read_register <= read_word;
    end

    assign read_data = read_register;

`endif

endmodule

`default_nettype wire
