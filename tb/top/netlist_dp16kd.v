// DP16KD block RAM for the netlist smoke test
`default_nettype none

// The memory is kept as 1024 halves of 18 bits. A 36-bit word w is halves 2w
// and 2w + 1, an 18-bit word is one half and a 9-bit word is one byte of a
// half. Ports of 1, 2 or 4 bits are accepted only when both ports have the
// same width and no INITVAL is set, because their placement in the halves
// is not needed then. Any other use stops the simulation.
module DP16KD (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    parameter DATA_WIDTH_A = 18;
    parameter DATA_WIDTH_B = 18;
    parameter REGMODE_A = "NOREG";
    parameter REGMODE_B = "NOREG";
    parameter RESETMODE = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A = "0b000";
    parameter CSDECODE_B = "0b000";
    parameter WRITEMODE_A = "NORMAL";
    parameter WRITEMODE_B = "NORMAL";
    parameter CLKAMUX = "CLKA";
    parameter CLKBMUX = "CLKB";
    parameter GSR = "ENABLED";
    parameter INIT_DATA = "STATIC";
    parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0;
    parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0;
    parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0;
    parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0;
    parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0;
    parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0;
    parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0;
    parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0;
    parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0;
    parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0;
    parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0;
    parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0;
    parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0;
    parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0;
    parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0;
    parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0;

    localparam WIDE_WRITE = DATA_WIDTH_A == 36;
    localparam WIDE_READ  = DATA_WIDTH_B == 36;
    localparam [20479:0] CONTENTS = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

    reg [17:0] halves [0:1023];
    integer h;

    // load the contents and refuse what the model does not cover
    initial begin
        for (h = 0; h < 1024; h = h + 1)
            halves[h] = CONTENTS[20 * h +: 18];
        if (!supported(DATA_WIDTH_A, WRITEMODE_A, REGMODE_A, CLKAMUX, "CLKA", CSDECODE_A)
                || !supported(DATA_WIDTH_B, WRITEMODE_B, REGMODE_B, CLKBMUX, "CLKB", CSDECODE_B)
                || WIDE_READ && !WIDE_WRITE
                || RESETMODE != "SYNC" && RESETMODE != "ASYNC"
                || (DATA_WIDTH_A < 9 || DATA_WIDTH_B < 9) && (DATA_WIDTH_A != DATA_WIDTH_B || CONTENTS != 0)) begin
            $fatal(1, "DP16KD: unsupported configuration in %m, widths %0d and %0d", DATA_WIDTH_A, DATA_WIDTH_B);
        end
    end

    function supported;
        input integer     width;
        input [8*16-1:0]  write_mode;
        input [8*8-1:0]   register_mode;
        input [8*8-1:0]   clock_mux;
        input [8*8-1:0]   clock_name;
        input [8*8-1:0]   chip_select;
        supported = (width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36)
            && (write_mode == "NORMAL" || write_mode == "WRITETHROUGH" || write_mode == "READBEFOREWRITE")
            && (register_mode == "NOREG" || register_mode == "OUTREG")
            && (clock_mux == clock_name || clock_mux == "INV")
            && chip_select == "0b000";
    endfunction

    wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire        clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
    wire        clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;
    wire        select_a = {CSA2, CSA1, CSA0} == 3'b000;
    wire        select_b = {CSB2, CSB1, CSB0} == 3'b000;

    // Every port reaches one pair of halves per access. The bit offset in
    // the pair and the written bits follow from the width and the low address.
    function integer offset;
        input integer width;
        input [13:0]  address;
        offset = width == 36 ? 0 : 18 * address[4] + (width == 18 ? 0 : width == 9 ? 9 * address[3]
                                                      : address[3:0] & ~(width - 1));
    endfunction

    function [35:0] written_bits;
        input integer width;
        input [13:0]  address;
        written_bits = width == 36 ? {{9{address[3]}}, {9{address[2]}}, {9{address[1]}}, {9{address[0]}}}
                     : width == 18 ? {18'd0, {9{address[1]}}, {9{address[0]}}} << offset(width, address)
                     : ~(36'hFFFFFFFFF << width) << offset(width, address);
    endfunction

    reg [35:0] latch_a = 36'd0, latch_b = 36'd0, out_a = 36'd0, out_b = 36'd0;
    wire [9:0]  pair_a = {ada[13:5], 1'b0};
    wire [9:0]  pair_b = {adb[13:5], 1'b0};
    wire [35:0] stored_a = {halves[pair_a + 10'd1], halves[pair_a]};
    wire [35:0] stored_b = {halves[pair_b + 10'd1], halves[pair_b]};
    wire [35:0] data_a = (WIDE_WRITE ? {dib, dia} : {18'd0, dia}) << offset(DATA_WIDTH_A, ada);
    wire [35:0] data_b = {18'd0, dib} << offset(DATA_WIDTH_B, adb);
    wire [35:0] mask_a = written_bits(DATA_WIDTH_A, ada);
    wire [35:0] mask_b = written_bits(DATA_WIDTH_B, adb);
    wire [35:0] merged_a = stored_a & ~mask_a | data_a & mask_a;
    wire [35:0] merged_b = stored_b & ~mask_b | data_b & mask_b;
    wire [35:0] read_a = stored_a >> offset(DATA_WIDTH_A, ada);
    wire [35:0] read_b = stored_b >> offset(DATA_WIDTH_B, adb);
    wire [35:0] through_a = merged_a >> offset(DATA_WIDTH_A, ada);
    wire [35:0] through_b = merged_b >> offset(DATA_WIDTH_B, adb);
    wire        writing_a = CEA && WEA && select_a && !RSTA;
    wire        writing_b = CEB && WEB && select_b && !RSTB && !WIDE_WRITE && !WIDE_READ;
    wire [35:0] width_mask_a = ~(36'hFFFFFFFFF << DATA_WIDTH_A);
    wire [35:0] width_mask_b = WIDE_READ ? 36'hFFFFFFFFF : ~(36'hFFFFFFFFF << DATA_WIDTH_B);

    // ports, each with its reset on the clock or on its own edge
    wire reset_a = RSTA, reset_b = RSTB;

    task update_a;
        begin
            if (writing_a)
                {halves[pair_a + 10'd1], halves[pair_a]} <= merged_a;
            if (CEA && select_a && !WIDE_WRITE) begin
                if (!writing_a || WRITEMODE_A == "READBEFOREWRITE")
                    latch_a <= read_a & width_mask_a;
                else if (WRITEMODE_A == "WRITETHROUGH")
                    latch_a <= through_a & width_mask_a;
            end
            if (OCEA)
                out_a <= latch_a;
        end
    endtask

    task update_b;
        begin
            if (writing_b)
                {halves[pair_b + 10'd1], halves[pair_b]} <= merged_b;
            if (CEB && select_b) begin
                if (!writing_b || WRITEMODE_B == "READBEFOREWRITE")
                    latch_b <= read_b & width_mask_b;
                else if (WRITEMODE_B == "WRITETHROUGH")
                    latch_b <= through_b & width_mask_b;
            end
            if (OCEB)
                out_b <= latch_b;
        end
    endtask

    generate
        if (RESETMODE == "ASYNC") begin : asynchronous
            always @(posedge clock_a or posedge reset_a)
                if (reset_a) begin
                    latch_a <= 36'd0;
                    out_a <= 36'd0;
                end else begin
                    update_a;
                end

            always @(posedge clock_b or posedge reset_b)
                if (reset_b) begin
                    latch_b <= 36'd0;
                    out_b <= 36'd0;
                end else begin
                    update_b;
                end
        end else begin : synchronous
            always @(posedge clock_a)
                if (reset_a) begin
                    latch_a <= 36'd0;
                    out_a <= 36'd0;
                end else begin
                    update_a;
                end

            always @(posedge clock_b)
                if (reset_b) begin
                    latch_b <= 36'd0;
                    out_b <= 36'd0;
                end else begin
                    update_b;
                end
        end
    endgenerate

    wire [35:0] shown_a = REGMODE_A == "OUTREG" ? out_a : latch_a;
    wire [35:0] shown_b = REGMODE_B == "OUTREG" ? out_b : latch_b;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} =
        WIDE_READ ? shown_b[17:0] : shown_a[17:0];
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} =
        WIDE_READ ? shown_b[35:18] : shown_b[17:0];

endmodule
