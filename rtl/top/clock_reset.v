// Clocks and resets
`default_nettype none

// The PLL model drives its clock outputs from several processes, which Verilator reports on
// the ports they reach.
/* verilator lint_off MULTIDRIVEN */
module clock_reset (
    input  wire ref_clk,
    input  wire osc_clk,

    output wire clk_host,
    output wire rst_host,
    output wire clk_sdram,
    output wire clk_sdram_pin,
    output wire rst_sdram,
    output wire clk_core,
    output wire rst_core,
    output wire eclk_left,
    output wire clk_link_left,
    output wire rst_link_left,
    output wire eclk_right,
    output wire clk_link_right,
    output wire rst_link_right,

    // host domain
    input  wire core_reset_request,
    input  wire link_reset_request,
    output reg  core_locked,
    output reg  link_locked,
    output reg  reference_present
);

    // Unused PLL outputs are left open on purpose.
    /* verilator lint_off PINCONNECTEMPTY */
    wire host_lock;
    wire left_lock;
    wire right_lock;
    wire eclk_left_pll;
    wire eclk_right_pll;
    wire clk_probe_left;
    wire clk_probe_right;
    wire probe_left_pll;
    wire probe_right_pll;
    wire sdram_pin_pll;

    // Host PLL, 25 MHz to 125 MHz host and 100 MHz SDRAM, VCO 500 MHz. The sites of all three PLLs
    // are fixed, because the oscillator pin reaches only the upper right PLL.
    (* BEL = "X125/Y4/EHXPLL_UR" *)
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "125" *)
    (* FREQUENCY_PIN_CLKOS = "100" *)
    (* FREQUENCY_PIN_CLKOS2 = "100" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (1),
        .CLKFB_DIV        (5),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (4),
        .CLKOP_CPHASE     (3),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (5),
        .CLKOS_CPHASE     (4),
        .CLKOS_FPHASE     (0),
        .CLKOS2_ENABLE    ("ENABLED"),
        .CLKOS2_DIV       (5),
        // shift the pin copy by 5.0 ns, half an SDRAM cycle, in VCO periods of 2.0 ns plus eighths
        .CLKOS2_CPHASE    (6),
        .CLKOS2_FPHASE    (4)
    ) host_pll (
        .CLKI         (osc_clk),
        .CLKFB        (clk_host),
        .CLKOP        (clk_host),
        .CLKOS        (clk_sdram),
        .CLKOS2       (sdram_pin_pll),
        .CLKOS3       (),
        .LOCK         (host_lock),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     (),
        .RST          (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .PHASESEL0    (1'b0),
        .PHASESEL1    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0)
    );

    // Buffer the small clocks here. nextpnr-ecp5 gives fabric-capable global networks 0 to 7 to
    // its own buffers before these, and a promoted clock that finds none left stays unrouted.
    DCCA sdram_pin_buffer (
        .CLKI (sdram_pin_pll),
        .CE   (1'b1),
        .CLKO (clk_sdram_pin)
    );

    // Left PLL, 125 MHz reference to 150 MHz core, 250 MHz left edge clock and the 125 MHz probe,
    // VCO 750 MHz. It feeds back from the probe, so the probe edge sits on the reference edge
    // whatever state its dividers come back in after a loss of lock.
    (* BEL = "X1/Y4/EHXPLL_UL" *)
    (* FREQUENCY_PIN_CLKI = "125" *)
    (* FREQUENCY_PIN_CLKOP = "150" *)
    (* FREQUENCY_PIN_CLKOS = "250" *)
    (* FREQUENCY_PIN_CLKOS2 = "125" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (1),
        .CLKFB_DIV        (1),
        .FEEDBK_PATH      ("CLKOS2"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (5),
        .CLKOP_CPHASE     (4),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (3),
        .CLKOS_CPHASE     (2),
        .CLKOS_FPHASE     (0),
        // probe 1.75 VCO periods (2.33 ns) after an edge-clock edge
        .CLKOS2_ENABLE    ("ENABLED"),
        .CLKOS2_DIV       (6),
        .CLKOS2_CPHASE    (6),
        .CLKOS2_FPHASE    (6)
    ) left_pll (
        .CLKI         (ref_clk),
        .CLKFB        (probe_left_pll),
        .CLKOP        (clk_core),
        .CLKOS        (eclk_left_pll),
        .CLKOS2       (probe_left_pll),
        .CLKOS3       (),
        .LOCK         (left_lock),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     (),
        .RST          (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .PHASESEL0    (1'b0),
        .PHASESEL1    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0)
    );

    // Right PLL, 125 MHz reference to 250 MHz right edge clock and the 125 MHz probe, VCO 750 MHz,
    // fed back from the probe like the left one
    (* BEL = "X124/Y94/EHXPLL_LR" *)
    (* FREQUENCY_PIN_CLKI = "125" *)
    (* FREQUENCY_PIN_CLKOP = "250" *)
    (* FREQUENCY_PIN_CLKOS = "125" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (1),
        .CLKFB_DIV        (1),
        .FEEDBK_PATH      ("CLKOS"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (3),
        .CLKOP_CPHASE     (2),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (6),
        .CLKOS_CPHASE     (6),
        .CLKOS_FPHASE     (6)
    ) right_pll (
        .CLKI         (ref_clk),
        .CLKFB        (probe_right_pll),
        .CLKOP        (eclk_right_pll),
        .CLKOS        (probe_right_pll),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (right_lock),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     (),
        .RST          (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .PHASESEL0    (1'b0),
        .PHASESEL1    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0)
    );

    // probe clock buffers, fed back from before the buffer
    DCCA probe_left_buffer (
        .CLKI (probe_left_pll),
        .CE   (1'b1),
        .CLKO (clk_probe_left)
    );

    DCCA probe_right_buffer (
        .CLKI (probe_right_pll),
        .CE   (1'b1),
        .CLKO (clk_probe_right)
    );

    /* verilator lint_on PINCONNECTEMPTY */

    // host and SDRAM resets
    reset_sync host_reset (
        .clk  (clk_host),
        .hold (!host_lock),
        .rst  (rst_host)
    );

    // The monitors, sequencers and holds have their own reset, which only the host PLL's lock
    // drives, so a host-domain reset never reaches the datapath. Its hierarchy is kept, because
    // synthesis would otherwise merge it with the identical host reset chain.
    wire rst_supervisor;

    (* keep_hierarchy *)
    reset_sync supervisor_reset (
        .clk  (clk_host),
        .hold (!host_lock),
        .rst  (rst_supervisor)
    );

    reset_sync sdram_reset (
        .clk  (clk_sdram),
        .hold (!host_lock),
        .rst  (rst_sdram)
    );

    // Divide the reference by eight, so the host clock can see it toggle
    wire      rst_reference;
    reg [2:0] reference_divider;

    reset_sync reference_reset (
        .clk  (ref_clk),
        .hold (!host_lock),
        .rst  (rst_reference)
    );

    always @(posedge ref_clk) begin
        if (rst_reference)
            reference_divider <= 3'd0;
        else
            reference_divider <= reference_divider + 3'd1;
    end

    // reference detector and lock monitors
    wire       reference_tick;
    wire       left_lock_host;
    wire       right_lock_host;
    reg        reference_tick_seen;
    reg  [5:0] reference_quiet;

    sync_bit #(.WIDTH(3)) monitor_sync (
        .clk (clk_host),
        .in  ({reference_divider[2], right_lock, left_lock}),
        .out ({reference_tick, right_lock_host, left_lock_host})
    );

    // The reference toggles the tick every 32 ns, so 32 quiet host cycles (256 ns) mean it is absent.
    always @(posedge clk_host) begin
        reference_tick_seen <= reference_tick;
        if (rst_supervisor) begin
            reference_quiet   <= 6'd63;
            reference_present <= 1'b0;
            core_locked       <= 1'b0;
            link_locked       <= 1'b0;
        end else begin
            if (reference_tick != reference_tick_seen)
                reference_quiet <= 6'd0;
            else if (reference_quiet != 6'd63)
                reference_quiet <= reference_quiet + 6'd1;
            reference_present <= reference_quiet < 6'd32;
            core_locked       <= left_lock_host;
            link_locked       <= left_lock_host && right_lock_host;
        end
    end

    // edge clock start per side
    wire left_ready  = core_locked && reference_present;
    wire right_ready = link_locked && reference_present;
    wire left_running;
    wire right_running;

    edge_clock_start left_start (
        .clk       (clk_host),
        .rst       (rst_supervisor),
        .ready     (left_ready),
        .eclk_pll  (eclk_left_pll),
        .clk_probe (clk_probe_left),
        .eclk      (eclk_left),
        .clk_link  (clk_link_left),
        .running   (left_running)
    );

    edge_clock_start right_start (
        .clk       (clk_host),
        .rst       (rst_supervisor),
        .ready     (right_ready),
        .eclk_pll  (eclk_right_pll),
        .clk_probe (clk_probe_right),
        .eclk      (eclk_right),
        .clk_link  (clk_link_right),
        .running   (right_running)
    );

    // core and link resets, held while their PLL is unlocked or the reference is absent
    wire host_down = !host_lock;
    reg  hold_core;
    reg  hold_left;
    reg  hold_right;

    // Set the holds at once when the host PLL drops lock, which still works when the host clock has
    // stopped, and keep them set through the supervisor reset.
    always @(posedge clk_host or posedge host_down) begin
        if (host_down) begin
            hold_core  <= 1'b1;
            hold_left  <= 1'b1;
            hold_right <= 1'b1;
        end else if (rst_supervisor) begin
            hold_core  <= 1'b1;
            hold_left  <= 1'b1;
            hold_right <= 1'b1;
        end else begin
            hold_core  <= !left_ready || core_reset_request;
            hold_left  <= !left_ready || !left_running || link_reset_request;
            hold_right <= !right_ready || !right_running || link_reset_request;
        end
    end

    reset_sync core_reset (
        .clk  (clk_core),
        .hold (hold_core),
        .rst  (rst_core)
    );

    reset_sync left_reset (
        .clk  (clk_link_left),
        .hold (hold_left),
        .rst  (rst_link_left)
    );

    reset_sync right_reset (
        .clk  (clk_link_right),
        .hold (hold_right),
        .rst  (rst_link_right)
    );

endmodule
/* verilator lint_on MULTIDRIVEN */
