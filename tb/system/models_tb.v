// Self-test of the board models
`timescale 1ps/1fs
`default_nettype none

module models_tb;

    integer passed = 0, failed = 0;

    task expect_errors(input integer earlier, input integer later, input integer wanted, input [8*80-1:0] text);
        begin
            if ((wanted == 0 && later == earlier) || (wanted > 0 && later > earlier)) begin
                passed = passed + 1;
                $display("models_tb: ok    %0s", text);
            end else begin
                failed = failed + 1;
                $display("models_tb: FAIL  %0s (errors %0d -> %0d)", text, earlier, later);
            end
        end
    endtask

    task expect_value(input integer got, input integer wanted, input [8*80-1:0] text);
        begin
            if (got == wanted) begin
                passed = passed + 1;
                $display("models_tb: ok    %0s", text);
            end else begin
                failed = failed + 1;
                $display("models_tb: FAIL  %0s (%0h, wanted %0h)", text, got, wanted);
            end
        end
    endtask

    // flash
    reg        power = 1'b0;
    reg        sck = 1'b0, cs_n = 1'b1;
    reg  [3:0] dq_out = 4'd0;
    reg        dq_drive = 1'b0;
    tri1 [3:0] dq;
    real       half = 10000.0;

    assign dq[0] = dq_drive ? dq_out[0] : 1'bz;

    qspi_flash #(.TIME_SCALE(1000), .PROGRAM_SCALE(1000)) flash (
        .power (power), .clk (sck), .cs_n (cs_n), .dq (dq));

    task spi_byte(input [7:0] value);
        integer k;
        begin
            dq_drive = 1'b1;
            for (k = 7; k >= 0; k = k - 1) begin
                dq_out[0] = value[k];
                #(half);
                sck = 1'b1;
                #(half);
                sck = 1'b0;
            end
        end
    endtask

    task spi_read(output [7:0] value, input integer quad);
        integer k;
        begin
            dq_drive = 1'b0;
            for (k = 0; k < (quad ? 2 : 8); k = k + 1) begin
                #(half);
                sck = 1'b1;
                value = quad ? {value[3:0], dq} : {value[6:0], dq[1]};
                #(half);
                sck = 1'b0;
            end
        end
    endtask

    task select;
        begin
            #60000;
            cs_n = 1'b0;
            #10000;
        end
    endtask

    task deselect;
        begin
            #10000;
            cs_n = 1'b1;
            dq_drive = 1'b0;
            #1;
        end
    endtask

    task flash_command(input [7:0] code);
        begin
            select;
            spi_byte(code);
            deselect;
        end
    endtask

    task flash_address(input [7:0] code, input [23:0] address);
        begin
            select;
            spi_byte(code);
            spi_byte(address[23:16]);
            spi_byte(address[15:8]);
            spi_byte(address[7:0]);
        end
    endtask

    task flash_wait;
        reg [7:0] status;
        begin
            status = 8'h01;
            while (status[0]) begin
                select;
                spi_byte(8'h05);
                spi_read(status, 0);
                deselect;
            end
        end
    endtask

    task flash_program(input [23:0] address, input [31:0] data);
        begin
            flash_command(8'h06);
            flash_address(8'h02, address);
            spi_byte(data[31:24]);
            spi_byte(data[23:16]);
            spi_byte(data[15:8]);
            spi_byte(data[7:0]);
            deselect;
        end
    endtask

    task flash_read_word(input [7:0] code, input [23:0] address, output [31:0] data);
        reg [7:0] value;
        integer k;
        begin
            flash_address(code, address);
            if (code != 8'h03)
                spi_byte(8'h00);
            for (k = 0; k < 4; k = k + 1) begin
                spi_read(value, code == 8'h6B);
                data = {data[23:0], value};
            end
            deselect;
        end
    endtask

    // SDRAM
    reg        sdram_clk = 1'b0;
    reg [11:0] a = 12'd0;
    reg [1:0]  ba = 2'd0;
    reg        ras_n = 1'b1, cas_n = 1'b1, we_n = 1'b1, dqm = 1'b0;
    reg [31:0] sdram_out = 32'd0;
    reg        sdram_drive = 1'b0;
    wire [31:0] sdram_dq;
    reg        sdram_run = 1'b0;

    assign sdram_dq = sdram_drive ? sdram_out : 32'bz;

    always #5000 sdram_clk = sdram_run ? ~sdram_clk : 1'b0;

    sdr_sdram #(.T_POWER_UP(10.0e6), .T_REFI(15625000.0)) sdram (
        .clk (sdram_clk), .a (a), .ba (ba), .ras_n (ras_n), .cas_n (cas_n), .we_n (we_n), .dqm (dqm),
        .dq (sdram_dq));

    // Commands change 5 ns earlier the SDRAM clock edge, like the controller's clock ahead of
    // the shifted pin clock.
    task sdram_command(input [2:0] code, input [1:0] bank, input [11:0] address);
        begin
            @(negedge sdram_clk);
            {ras_n, cas_n, we_n} = code;
            ba = bank;
            a = address;
            @(negedge sdram_clk);
            {ras_n, cas_n, we_n} = 3'b111;
        end
    endtask

    task sdram_pair(input [2:0] first, input [1:0] first_bank, input [2:0] second, input [1:0] second_bank);
        begin
            @(negedge sdram_clk);
            {ras_n, cas_n, we_n} = first;
            ba = first_bank;
            a = 12'h001;
            @(negedge sdram_clk);
            {ras_n, cas_n, we_n} = second;
            ba = second_bank;
            a = 12'h000;
            @(negedge sdram_clk);
            {ras_n, cas_n, we_n} = 3'b111;
        end
    endtask

    task sdram_nops(input integer count);
        repeat (count) @(negedge sdram_clk);
    endtask

    task sdram_init;
        begin
            #10.5e6;
            sdram_command(3'b010, 2'd0, 12'h400);
            sdram_nops(2);
            sdram_command(3'b001, 2'd0, 12'd0);
            sdram_nops(7);
            sdram_command(3'b001, 2'd0, 12'd0);
            sdram_nops(7);
            sdram_command(3'b000, 2'd0, 12'h030);
            sdram_nops(2);
        end
    endtask

    // PHY
    reg        phy_reset_n = 1'b0;
    reg        tx_clk = 1'b0, tx_ctl = 1'b0, mdc = 1'b0;
    reg  [3:0] txd = 4'd0;
    tri1       mdio;
    wire       rx_clk, rx_ctl, line_clk, link_up, line_tx_valid, line_tx_error, line_tx_strobe;
    wire [3:0] rxd;
    wire [7:0] line_tx_data;

    rgmii_phy #(.RESET_TO_CLOCK(1.0e6), .LINK_DELAY(2.0e6)) phy (
        .reset_n (phy_reset_n), .rx_clk (rx_clk), .rxd (rxd), .rx_ctl (rx_ctl), .tx_clk (tx_clk), .txd (txd),
        .tx_ctl (tx_ctl), .mdc (mdc), .mdio (mdio), .line_clk (line_clk), .link_up (link_up),
        .line_rx_data (8'd0), .line_rx_valid (1'b0), .line_rx_error (1'b0), .line_tx_data (line_tx_data),
        .line_tx_valid (line_tx_valid), .line_tx_error (line_tx_error), .line_tx_strobe (line_tx_strobe));

    integer earlier;
    reg [31:0] word;

    initial begin
        // flash: good use
        power = 1'b1;
        #30.0e6;
        earlier = flash.errors;
        flash_program(24'h001000, 32'hA5C3_0F1E);
        flash_wait;
        flash_read_word(8'h03, 24'h001000, word);
        expect_value(word, 32'hA5C30F1E, "flash programs a word and reads it back with 03h");
        flash_read_word(8'h6B, 24'h001000, word);
        expect_value(word, 32'hA5C30F1E, "flash reads it back with 6Bh on four lines");
        flash_command(8'h06);
        flash_address(8'hD8, 24'h001000);
        deselect;
        flash_wait;
        flash_read_word(8'h0B, 24'h001000, word);
        expect_value(word, 32'hFFFFFFFF, "a sector erase leaves the word erased");
        expect_errors(earlier, flash.errors, 0, "no flash violation in good use");

        // flash: bad inputs
        earlier = flash.errors;
        flash_address(8'h02, 24'h002000);
        spi_byte(8'h00);
        deselect;
        expect_errors(earlier, flash.errors, 1, "page program without write enable is flagged");
        earlier = flash.errors;
        flash_command(8'h06);
        flash_address(8'hD8, 24'h010000);
        deselect;
        flash_address(8'h03, 24'h000000);
        deselect;
        expect_errors(earlier, flash.errors, 1, "a read while busy is flagged");
        flash_wait;
        earlier = flash.errors;
        half = 4000.0;
        flash_read_word(8'h03, 24'h000000, word);
        half = 10000.0;
        expect_errors(earlier, flash.errors, 1, "03h above 50 MHz is flagged");
        earlier = flash.errors;
        flash_command(8'h06);
        cs_n = 1'b0;
        #10000;
        spi_byte(8'h04);
        cs_n = 1'b1;
        #2000;
        cs_n = 1'b0;
        #10000;
        spi_byte(8'h04);
        cs_n = 1'b1;
        expect_errors(earlier, flash.errors, 1, "a deselect time under tSHSL is flagged");
        earlier = flash.errors;
        flash_command(8'h5A);
        expect_errors(earlier, flash.errors, 1, "an unsupported command is flagged");
        earlier = flash.errors;
        flash_command(8'h06);
        flash_address(8'h02, 24'h003000);
        spi_byte(8'h00);
        #(half);
        sck = 1'b1;
        #(half);
        sck = 1'b0;
        deselect;
        expect_errors(earlier, flash.errors, 1, "a page program ended off a byte boundary is flagged");

        // flash: quad enable
        flash_wait;
        flash_program(24'h005000, 32'h1234_5678);
        flash_wait;
        flash.quad_enable = 1'b0;
        earlier = flash.errors;
        flash_read_word(8'h6B, 24'h005000, word);
        expect_errors(earlier, flash.errors, 1, "a quad read with QE clear is flagged");
        expect_value(word, 32'h1234_5678 | 32'hCCCC_CCCC, "a quad read with QE clear returns D2 and D3 high");
        earlier = flash.errors;
        flash_command(8'h06);
        select;
        spi_byte(8'h31);
        spi_byte(8'h02);
        deselect;
        flash_wait;
        select;
        spi_byte(8'h35);
        spi_read(word[7:0], 0);
        deselect;
        expect_value(word[7:0], 8'h02, "35h reads QE set after a 31h write");
        flash_read_word(8'h6B, 24'h005000, word);
        expect_value(word, 32'h1234_5678, "a quad read with QE set returns the data");
        expect_errors(earlier, flash.errors, 0, "no violation once QE is set");

        // flash: power lost in the middle of a page program
        flash_wait;
        flash_command(8'h06);
        flash_address(8'h02, 24'h004000);
        repeat (64) spi_byte(8'h00);
        deselect;
        #200000;
        power = 1'b0;
        #1000;
        power = 1'b1;
        #30.0e6;
        flash_read_word(8'h03, 24'h004000, word);
        expect_value(word, 32'h00000000, "the start of a page cut half way through reads programmed");
        flash_read_word(8'h03, 24'h00403C, word);
        expect_value(word, 32'hFFFFFFFF, "the end of that page reads erased");

        // SDRAM: good use
        sdram_run = 1'b1;
        earlier = sdram.errors;
        sdram_init;
        sdram_command(3'b011, 2'd1, 12'h123);
        sdram_nops(2);
        sdram_drive = 1'b1;
        sdram_out = 32'hCAFE_F00D;
        sdram_command(3'b100, 2'd1, 12'h010);
        sdram_drive = 1'b0;
        sdram_nops(4);
        sdram_command(3'b101, 2'd1, 12'h010);
        @(posedge sdram_clk);
        @(posedge sdram_clk);
        @(posedge sdram_clk);
        #1000;
        expect_value(sdram_dq, 32'hCAFEF00D, "the SDRAM returns a written word at CAS latency 3");
        sdram_nops(8);
        sdram_command(3'b010, 2'd1, 12'h000);
        sdram_nops(3);
        expect_errors(earlier, sdram.errors, 0, "no SDRAM violation in good use");

        // SDRAM: bad inputs
        earlier = sdram.errors;
        sdram_pair(3'b011, 2'd2, 3'b101, 2'd2);
        expect_errors(earlier, sdram.errors, 1, "a read before tRCD is flagged");
        sdram_nops(8);
        earlier = sdram.errors;
        sdram_pair(3'b010, 2'd2, 3'b011, 2'd2);
        expect_errors(earlier, sdram.errors, 1, "an activate before tRP is flagged");
        sdram_nops(8);
        sdram_command(3'b010, 2'd2, 12'h000);
        sdram_nops(3);
        earlier = sdram.errors;
        sdram_command(3'b011, 2'd3, 12'h001);
        sdram_command(3'b010, 2'd3, 12'h000);
        expect_errors(earlier, sdram.errors, 1, "a precharge before tRAS is flagged");
        sdram_nops(3);
        earlier = sdram.errors;
        sdram_command(3'b000, 2'd0, 12'h010);
        expect_errors(earlier, sdram.errors, 1, "a CAS latency of 1 is flagged");
        sdram_nops(3);
        sdram_command(3'b000, 2'd0, 12'h030);
        sdram_nops(3);
        earlier = sdram.errors;
        sdram_command(3'b001, 2'd0, 12'h000);
        sdram_command(3'b001, 2'd0, 12'h000);
        expect_errors(earlier, sdram.errors, 1, "a command within tRFC of a refresh is flagged");
        earlier = sdram.errors;
        #200.0e6;
        sdram_nops(2);
        expect_errors(earlier, sdram.errors, 1, "200 us without a refresh is flagged");

        // PHY: MDC and transmit timing
        phy_reset_n = 1'b1;
        #3.0e6;
        earlier = phy.errors;
        repeat (3) begin
            #100000 mdc = 1'b1;
            #100000 mdc = 1'b0;
        end
        expect_errors(earlier, phy.errors, 1, "MDC at 5 MHz is flagged");
        earlier = phy.errors;
        repeat (4) begin
            #4000 tx_clk = 1'b1;
            #4000 tx_clk = 1'b0;
        end
        expect_errors(earlier, phy.errors, 0, "edge-aligned transmit data at 125 MHz passes");
        earlier = phy.errors;
        #4000 tx_clk = 1'b1;
        #2500 txd = 4'h5;
        #1500 tx_clk = 1'b0;
        #4000;
        expect_errors(earlier, phy.errors, 1, "transmit data changing at the sampling point is flagged");

        $display("models_tb: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
