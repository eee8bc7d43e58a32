// Netlist wrapper for the top-level testbench
`default_nettype none

// The synthesized netlist is renamed l1tf_netlist, so this wrapper takes the
// name l1tf_top and carries the nets that top_tb watches by hierarchical name.
// Flattening turned them into escaped names of the netlist.
module l1tf_top #(
    parameter OPERATIONAL       = 1,
    parameter PHY_RESET_CYCLES  = 1250000,
    parameter FLASH_TICK_CYCLES = 125000,
    parameter SPY_INIT_CYCLES   = 20000,
    parameter BANK_PREFIX       = "data/bank_e",
    parameter CONST_FILE        = "data/constants.hex"
) (
    input  wire        ref_clk,
    input  wire        osc_clk,
    input  wire [11:0] stub_lane,
    input  wire        sync_lane,
    output wire [1:0]  track_lane,
    input  wire        rgmii_rx_clk,
    input  wire [3:0]  rgmii_rxd,
    input  wire        rgmii_rx_ctl,
    output wire        rgmii_tx_clk,
    output wire [3:0]  rgmii_txd,
    output wire        rgmii_tx_ctl,
    output wire        phy_mdc,
    inout  wire        phy_mdio,
    output wire        sdram_clk,
    output wire [11:0] sdram_a,
    output wire [1:0]  sdram_ba,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire        sdram_dqm,
    inout  wire [31:0] sdram_dq,
    output wire        flash_cs_n,
    inout  wire [3:0]  flash_dq,
    output wire        phy_reset_n,
    output wire        programn_n,
    output wire [1:0]  status
);

    // The netlist is synthesized with PHY_RESET_CYCLES 250 and every other parameter at its default.
    initial
        if (OPERATIONAL != 1 || PHY_RESET_CYCLES != 250 || FLASH_TICK_CYCLES != 125000 || SPY_INIT_CYCLES != 20000)
            $fatal(1, "l1tf_top: the netlist was synthesized with other parameters");

    l1tf_netlist gates (
        .ref_clk(ref_clk), .osc_clk(osc_clk), .stub_lane(stub_lane), .sync_lane(sync_lane),
        .track_lane(track_lane), .rgmii_rx_clk(rgmii_rx_clk), .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl),
        .rgmii_tx_clk(rgmii_tx_clk), .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl), .phy_mdc(phy_mdc),
        .phy_mdio(phy_mdio), .sdram_clk(sdram_clk), .sdram_a(sdram_a), .sdram_ba(sdram_ba),
        .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_dqm(sdram_dqm),
        .sdram_dq(sdram_dq), .flash_cs_n(flash_cs_n), .flash_dq(flash_dq), .phy_reset_n(phy_reset_n),
        .programn_n(programn_n), .status(status));

    // resets and link clocks
    wire rst_host       = gates.rst_host;
    wire rst_core       = gates.rst_core;
    wire rst_link_left  = gates.rst_link_left;
    wire rst_link_right = gates.rst_link_right;
    wire clk_link_left  = gates.clk_link_left;
    wire clk_link_right = gates.clk_link_right;

    // Register bus. Forcing these wires does not reach the netlist, so the
    // forced accesses of the reset scenarios cannot run on it.
    if (1) begin : registers
        wire        clk_host       = gates.clk_host;
        wire        rst_host       = gates.\registers.rst_host ;
        wire        bus_valid      = gates.\registers.bus_valid ;
        wire        bus_write      = gates.\registers.bus_write ;
        wire [23:0] bus_address    = gates.\registers.bus_address ;
        wire [31:0] bus_write_data = gates.\registers.bus_write_data ;
        wire        bus_ready      = gates.\registers.bus_ready ;
        wire [31:0] bus_read_data  = gates.\registers.bus_read_data ;
        wire [1:0]  bus_status     = gates.\registers.bus_status ;
    end

endmodule
