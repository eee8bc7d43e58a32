// Track finder top level
`default_nettype none

module l1tf_top #(
    parameter OPERATIONAL = 1,

    // start-up times, shortened in simulation
    parameter PHY_RESET_CYCLES  = 1250000,
    parameter FLASH_TICK_CYCLES = 125000,
    parameter SPY_INIT_CYCLES   = 20000,

    parameter BANK_PREFIX = "data/bank_e",
    parameter CONST_FILE  = "data/constants.hex"
) (
    input  wire        ref_clk,
    input  wire        osc_clk,

    // links
    input  wire [11:0] stub_lane,
    input  wire        sync_lane,
    output wire [1:0]  track_lane,

    // Ethernet PHY
    input  wire        rgmii_rx_clk,
    input  wire [3:0]  rgmii_rxd,
    input  wire        rgmii_rx_ctl,
    output wire        rgmii_tx_clk,
    output wire [3:0]  rgmii_txd,
    output wire        rgmii_tx_ctl,
    output wire        phy_mdc,
    inout  wire        phy_mdio,

    // SDRAM
    output wire        sdram_clk,
    output wire [11:0] sdram_a,
    output wire [1:0]  sdram_ba,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire        sdram_dqm,
    inout  wire [31:0] sdram_dq,

    // flash and board
    output wire        flash_cs_n,
    inout  wire [3:0]  flash_dq,
    output wire        phy_reset_n,
    output wire        programn_n,
    output wire [1:0]  status
);

    // clocks and resets
    wire clk_host, rst_host;
    wire clk_sdram_pin;
    /* verilator lint_off UNUSEDSIGNAL */
    wire clk_sdram, rst_sdram;
    /* verilator lint_on UNUSEDSIGNAL */
    wire clk_core, rst_core;
    wire eclk_left, clk_link_left, rst_link_left;
    wire eclk_right, clk_link_right, rst_link_right;
    wire core_reset_request, link_reset_request;
    wire core_locked, link_locked, reference_present;

    clock_reset clocks (
        .ref_clk            (ref_clk),
        .osc_clk            (osc_clk),
        .clk_host           (clk_host),
        .rst_host           (rst_host),
        .clk_sdram          (clk_sdram),
        .clk_sdram_pin      (clk_sdram_pin),
        .rst_sdram          (rst_sdram),
        .clk_core           (clk_core),
        .rst_core           (rst_core),
        .eclk_left          (eclk_left),
        .clk_link_left      (clk_link_left),
        .rst_link_left      (rst_link_left),
        .eclk_right         (eclk_right),
        .clk_link_right     (clk_link_right),
        .rst_link_right     (rst_link_right),
        .core_reset_request (core_reset_request),
        .link_reset_request (link_reset_request),
        .core_locked        (core_locked),
        .link_locked        (link_locked),
        .reference_present  (reference_present)
    );

    // register bus: host port and flash loader through the arbiter
    wire        bus_valid, bus_master, bus_write, bus_ready;
    wire [23:0] bus_address;
    wire [31:0] bus_write_data, bus_read_data;
    wire [1:0]  bus_status;

    wire        host_bus_valid, host_bus_write, host_bus_ready;
    wire [23:0] host_bus_address;
    wire [31:0] host_bus_write_data, host_bus_read_data;
    wire [1:0]  host_bus_status;

    wire        loader_bus_valid, loader_bus_write, loader_bus_ready;
    wire [23:0] loader_bus_address;
    wire [31:0] loader_bus_write_data, loader_bus_read_data;
    wire [1:0]  loader_bus_status;

    bus_arbiter arbiter (
        .clk                   (clk_host),
        .rst                   (rst_host),
        .host_bus_valid        (host_bus_valid),
        .host_bus_write        (host_bus_write),
        .host_bus_address      (host_bus_address),
        .host_bus_write_data   (host_bus_write_data),
        .host_bus_ready        (host_bus_ready),
        .host_bus_read_data    (host_bus_read_data),
        .host_bus_status       (host_bus_status),
        .loader_bus_valid      (loader_bus_valid),
        .loader_bus_write      (loader_bus_write),
        .loader_bus_address    (loader_bus_address),
        .loader_bus_write_data (loader_bus_write_data),
        .loader_bus_ready      (loader_bus_ready),
        .loader_bus_read_data  (loader_bus_read_data),
        .loader_bus_status     (loader_bus_status),
        .bus_valid             (bus_valid),
        .bus_master            (bus_master),
        .bus_write             (bus_write),
        .bus_address           (bus_address),
        .bus_write_data        (bus_write_data),
        .bus_ready             (bus_ready),
        .bus_read_data         (bus_read_data),
        .bus_status            (bus_status)
    );

    // configuration and events
    wire [19:0] cfg_chi2_cut_6, cfg_chi2_cut_5;
    wire [2:0]  cfg_dup_share;
    wire [5:0]  cfg_skew_window_left, cfg_skew_window_right;
    wire [11:0] cfg_latency;
    wire        phased;
    wire        bank_write, const_write;
    wire [13:0] bank_address, const_address;
    wire [53:0] bank_data;
    wire [17:0] const_data;
    wire        phase_command, self_phasing;
    wire        frame_sent;
    wire [17:0] frame_flags;
    wire [5:0]  lane_aligned_left, lane_retrain_left;
    wire [6:0]  lane_aligned_right, lane_retrain_right;
    wire [41:0] lane_taps_left;
    wire [48:0] lane_taps_right;

    // reset copies of the register file
    wire rst_core_registers, rst_left_registers, rst_right_registers;

    reset_copy core_registers_reset  (.clk (clk_core),       .rst_in (rst_core),       .rst (rst_core_registers));
    reset_copy left_registers_reset  (.clk (clk_link_left),  .rst_in (rst_link_left),  .rst (rst_left_registers));
    reset_copy right_registers_reset (.clk (clk_link_right), .rst_in (rst_link_right), .rst (rst_right_registers));

    // register ports of the flash unit, the host port and the spy unit
    wire        flash_valid, flash_write, flash_ready;
    wire [23:0] flash_address;
    wire [31:0] flash_write_data, flash_read_data;
    wire [1:0]  flash_status;
    wire        port_valid, port_write, port_ready;
    wire [23:0] port_address;
    wire [31:0] port_write_data, port_read_data;
    wire [1:0]  port_status;
    wire        spy_valid, spy_write, spy_ready;
    wire [23:0] spy_address;
    wire [31:0] spy_write_data, spy_read_data;
    wire [1:0]  spy_status;

    register_file #(
        .OPERATIONAL (OPERATIONAL)
    ) registers (
        .clk_host              (clk_host),
        .rst_host              (rst_host),
        .bus_valid             (bus_valid),
        .bus_master            (bus_master),
        .bus_write             (bus_write),
        .bus_address           (bus_address),
        .bus_write_data        (bus_write_data),
        .bus_ready             (bus_ready),
        .bus_read_data         (bus_read_data),
        .bus_status            (bus_status),
        .core_locked           (core_locked),
        .link_locked           (link_locked),
        .reference_present     (reference_present),
        .core_reset_request    (core_reset_request),
        .link_reset_request    (link_reset_request),
        .phase_command         (phase_command),
        .clk_core              (clk_core),
        .rst_core              (rst_core_registers),
        .cfg_chi2_cut_6        (cfg_chi2_cut_6),
        .cfg_chi2_cut_5        (cfg_chi2_cut_5),
        .cfg_dup_share         (cfg_dup_share),
        .bank_write            (bank_write),
        .bank_address          (bank_address),
        .bank_data             (bank_data),
        .const_write           (const_write),
        .const_address         (const_address),
        .const_data            (const_data),
        .clk_link_left         (clk_link_left),
        .rst_link_left         (rst_left_registers),
        .cfg_skew_window_left  (cfg_skew_window_left),
        .lane_aligned_left     (lane_aligned_left),
        .lane_retrain_left     (lane_retrain_left),
        .lane_taps_left        (lane_taps_left),
        .clk_link_right        (clk_link_right),
        .rst_link_right        (rst_right_registers),
        .cfg_skew_window_right (cfg_skew_window_right),
        .cfg_latency           (cfg_latency),
        .lane_aligned_right    (lane_aligned_right),
        .lane_retrain_right    (lane_retrain_right),
        .lane_taps_right       (lane_taps_right),
        .phased                (phased),
        .self_phasing          (self_phasing),
        .frame_sent            (frame_sent),
        .frame_flags           (frame_flags),
        .flash_valid           (flash_valid),
        .flash_write           (flash_write),
        .flash_address         (flash_address),
        .flash_write_data      (flash_write_data),
        .flash_ready           (flash_ready),
        .flash_read_data       (flash_read_data),
        .flash_status          (flash_status),
        .port_valid            (port_valid),
        .port_write            (port_write),
        .port_address          (port_address),
        .port_write_data       (port_write_data),
        .port_ready            (port_ready),
        .port_read_data        (port_read_data),
        .port_status           (port_status),
        .spy_valid             (spy_valid),
        .spy_write             (spy_write),
        .spy_address           (spy_address),
        .spy_write_data        (spy_write_data),
        .spy_ready             (spy_ready),
        .spy_read_data         (spy_read_data),
        .spy_status            (spy_status)
    );

    // receive clock buffer, ahead of nextpnr's own buffers for the same reason as in clock_reset
    wire rgmii_receive_clock;

    DCCA rgmii_receive_buffer (
        .CLKI (rgmii_rx_clk),
        .CE   (1'b1),
        .CLKO (rgmii_receive_clock)
    );

    // host port
    wire        identity_valid, count_request, count_done, host_request;
    wire [47:0] mac_address;
    wire [31:0] ip_address, session_id;
    wire [15:0] config_count;
    wire        phy_mdio_out, phy_mdio_enable;

    host_port #(
        .PHY_RESET_CYCLES (PHY_RESET_CYCLES)
    ) host (
        .clk_host            (clk_host),
        .rst_host            (rst_host),
        .rgmii_rx_clk        (rgmii_receive_clock),
        .rgmii_rxd           (rgmii_rxd),
        .rgmii_rx_ctl        (rgmii_rx_ctl),
        .rgmii_tx_clk        (rgmii_tx_clk),
        .rgmii_txd           (rgmii_txd),
        .rgmii_tx_ctl        (rgmii_tx_ctl),
        .phy_mdc             (phy_mdc),
        .phy_mdio_out        (phy_mdio_out),
        .phy_mdio_enable     (phy_mdio_enable),
        .phy_mdio_in         (phy_mdio),
        .phy_reset_n         (phy_reset_n),
        .host_bus_valid      (host_bus_valid),
        .host_bus_write      (host_bus_write),
        .host_bus_address    (host_bus_address),
        .host_bus_write_data (host_bus_write_data),
        .host_bus_ready      (host_bus_ready),
        .host_bus_read_data  (host_bus_read_data),
        .host_bus_status     (host_bus_status),
        .port_valid          (port_valid),
        .port_write          (port_write),
        .port_address        (port_address),
        .port_write_data     (port_write_data),
        .port_ready          (port_ready),
        .port_read_data      (port_read_data),
        .port_status         (port_status),
        .identity_valid      (identity_valid),
        .mac_address         (mac_address),
        .ip_address          (ip_address),
        .config_count        (config_count),
        .count_request       (count_request),
        .count_done          (count_done),
        .host_request        (host_request),
        .session_id          (session_id)
    );

    assign phy_mdio = phy_mdio_enable ? phy_mdio_out : 1'bz;

    // flash unit, CCLK through USRMCLK inside
    wire [3:0] flash_dq_out, flash_dq_oe;

    flash_unit #(
        .OPERATIONAL (OPERATIONAL),
        .TICK_CYCLES (FLASH_TICK_CYCLES)
    ) flash (
        .clk                   (clk_host),
        .rst                   (rst_host),
        .flash_valid           (flash_valid),
        .flash_write           (flash_write),
        .flash_address         (flash_address),
        .flash_write_data      (flash_write_data),
        .flash_ready           (flash_ready),
        .flash_read_data       (flash_read_data),
        .flash_status          (flash_status),
        .loader_bus_valid      (loader_bus_valid),
        .loader_bus_write      (loader_bus_write),
        .loader_bus_address    (loader_bus_address),
        .loader_bus_write_data (loader_bus_write_data),
        .loader_bus_ready      (loader_bus_ready),
        .loader_bus_read_data  (loader_bus_read_data),
        .loader_bus_status     (loader_bus_status),
        .core_ready            (core_locked && reference_present && !core_reset_request),
        .identity_valid        (identity_valid),
        .mac_address           (mac_address),
        .ip_address            (ip_address),
        .config_count          (config_count),
        .count_request         (count_request),
        .count_done            (count_done),
        .host_request          (host_request),
        .session_id            (session_id),
        .flash_cs_n            (flash_cs_n),
        .flash_dq_out          (flash_dq_out),
        .flash_dq_oe           (flash_dq_oe),
        .flash_dq_in           (flash_dq),
        .programn_n            (programn_n)
    );

    genvar bit_index;
    for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : flash_pins
        assign flash_dq[bit_index] = flash_dq_oe[bit_index] ? flash_dq_out[bit_index] : 1'bz;
    end

    // Datapath, operational image only. The fallback image keeps the clocks, the register
    // file, the host port and the flash unit, and holds the track lanes low.
    generate
        if (OPERATIONAL != 0) begin : datapath
            // core
            wire [5:0]      layer_empty, layer_read;
            wire [6*33-1:0] layer_data;
            wire            result_write, result_last;
            wire [63:0]     result_data;

            track_core #(
                .BANK_PREFIX (BANK_PREFIX),
                .CONST_FILE  (CONST_FILE)
            ) core (
                .clk                  (clk_core),
                .rst                  (rst_core),
                .layer_empty          (layer_empty),
                .layer_read           (layer_read),
                .layer_data           (layer_data),
                .cfg_chi2_cut_6       (cfg_chi2_cut_6),
                .cfg_chi2_cut_5       (cfg_chi2_cut_5),
                .cfg_dup_share        (cfg_dup_share),
                .bank_write           (bank_write),
                .bank_address         (bank_address),
                .bank_data            (bank_data),
                .const_write          (const_write),
                .const_address        (const_address),
                .const_data           (const_data),
                .result_write         (result_write),
                .result_data          (result_data),
                .result_last          (result_last)
            );

            // Event numbers, lane flags, frame starts and the Gray-coded counts of the link units are not
            // read here, because the register file counts the frames and their header flags.
            /* verilator lint_off PINCONNECTEMPTY */

            // period counter and sync lane, right side
            wire        tick_right, tick_left, tick_ahead;
            wire [15:0] tick_event_right, tick_event_left, tick_ahead_event;
            wire        phased_left;
            wire        sync_aligned;
            wire [9:0]  period_position;
            wire        sync_status_valid, sync_status_error;
            wire [15:0] sync_status_event;
            wire        sync_retrain;
            wire [6:0]  sync_tap;

            wire rst_sync, rst_period_right, rst_period_left, rst_tracks_core, rst_tracks_link;

            reset_copy sync_reset         (.clk (clk_link_right), .rst_in (rst_link_right), .rst (rst_sync));
            reset_copy period_right_reset (.clk (clk_link_right), .rst_in (rst_link_right), .rst (rst_period_right));
            reset_copy period_left_reset  (.clk (clk_link_left),  .rst_in (rst_link_left),  .rst (rst_period_left));
            reset_copy tracks_core_reset  (.clk (clk_core),       .rst_in (rst_core),       .rst (rst_tracks_core));
            reset_copy tracks_link_reset  (.clk (clk_link_right), .rst_in (rst_link_right), .rst (rst_tracks_link));

            // eye scan of each side, sync lane first on the right
            wire [8:0]  scan_shared_left, scan_shared_right;
            wire [47:0] scan_control;
            wire [83:0] scan_status;
            wire [3:0]  sync_scan_control;
            wire [6:0]  sync_scan_status;
            wire        rst_scan_left, rst_scan_right;

            reset_copy scan_left_reset  (.clk (clk_link_left),  .rst_in (rst_link_left),  .rst (rst_scan_left));
            reset_copy scan_right_reset (.clk (clk_link_right), .rst_in (rst_link_right), .rst (rst_scan_right));

            lane_scan #(
                .LANES (6)
            ) left_scan (
                .clk          (clk_link_left),
                .rst          (rst_scan_left),
                .lane_status  (scan_status[41:0]),
                .lane_control (scan_control[23:0]),
                .shared       (scan_shared_left)
            );

            lane_scan #(
                .LANES (7)
            ) right_scan (
                .clk          (clk_link_right),
                .rst          (rst_scan_right),
                .lane_status  ({scan_status[83:42], sync_scan_status}),
                .lane_control ({scan_control[47:24], sync_scan_control}),
                .shared       (scan_shared_right)
            );

            sync_link sync (
                .clk_edge        (eclk_right),
                .clk_link        (clk_link_right),
                .rst_link        (rst_sync),
                .sync_pad        (sync_lane),
                .scan_shared     (scan_shared_right),
                .scan_control    (sync_scan_control),
                .scan_status     (sync_scan_status),
                .clk_host        (clk_host),
                .phase_command   (phase_command),
                .tick            (tick_right),
                .tick_event      (tick_event_right),
                .tick_ahead      (tick_ahead),
                .tick_ahead_event (tick_ahead_event),
                .period_position (period_position),
                .phased          (phased),
                .sync_aligned    (sync_aligned),
                .sync_retrain    (sync_retrain),
                .sync_tap        (sync_tap),
                .sync_errors     (),
                .status_valid    (sync_status_valid),
                .status_event    (sync_status_event),
                .status_error    (sync_status_error),
                .self_phasing    (self_phasing)
            );

            // period tick into the left link domain, sent ahead by the crossing's delay
            period_crossing left_period (
                .clk_source    (clk_link_right),
                .rst_source    (rst_period_right),
                .tick          (tick_ahead),
                .tick_event    (tick_ahead_event),
                .phased        (phased),
                .clk_target    (clk_link_left),
                .rst_target    (rst_period_left),
                .target_tick   (tick_left),
                .target_event  (tick_event_left),
                .target_phased (phased_left)
            );

            // stub links, layers 0 to 2 on the left and 3 to 5 on the right
            wire [11:0] lane_aligned;
            wire [11:0] lane_retrain;
            wire [83:0] lane_taps;

            genvar layer;
            for (layer = 0; layer < 6; layer = layer + 1) begin : layers
                localparam RIGHT = layer >= 3;
                wire rst_layer_link, rst_layer_core;

                reset_copy link_reset (
                    .clk    (RIGHT ? clk_link_right : clk_link_left),
                    .rst_in (RIGHT ? rst_link_right : rst_link_left),
                    .rst    (rst_layer_link)
                );

                reset_copy core_reset (.clk (clk_core), .rst_in (rst_core), .rst (rst_layer_core));

                // The merge logic takes phased as a reset, so it gets its own copy like the reset. The
                // extra cycle is harmless, because the first tick comes hundreds of cycles after phasing.
                wire phased_layer;

                flag_copy phased_copy (
                    .clk (RIGHT ? clk_link_right : clk_link_left),
                    .in  (RIGHT ? phased : phased_left),
                    .out (phased_layer)
                );

                // The tick comes one cycle after the boundary on both sides, on the left within the
                // crossing's spread of about a cycle either way.
                layer_link #(
                    .LAYER    (layer),
                    .TICK_LAG (1)
                ) link (
                    .clk_edge        (RIGHT ? eclk_right : eclk_left),
                    .clk_link        (RIGHT ? clk_link_right : clk_link_left),
                    .rst_link        (rst_layer_link),
                    .lane_pad        (stub_lane[2 * layer +: 2]),
                    .tick            (RIGHT ? tick_right : tick_left),
                    .tick_event      (RIGHT ? tick_event_right : tick_event_left),
                    .phased          (phased_layer),
                    .cfg_skew_window (RIGHT ? cfg_skew_window_right : cfg_skew_window_left),
                    .scan_shared     (RIGHT ? scan_shared_right : scan_shared_left),
                    .scan_control    (scan_control[8 * layer +: 8]),
                    .scan_status     (scan_status[14 * layer +: 14]),
                    .clk_core        (clk_core),
                    .rst_core        (rst_layer_core),
                    .layer_empty     (layer_empty[layer]),
                    .layer_read      (layer_read[layer]),
                    .layer_data      (layer_data[33 * layer +: 33]),
                    .lane_aligned    (lane_aligned[2 * layer +: 2]),
                    .lane_retrain    (lane_retrain[2 * layer +: 2]),
                    .lane_taps       (lane_taps[14 * layer +: 14]),
                    .event_done      (),
                    .done_event      (),
                    .lane_bad        ()
                );
            end

            assign lane_aligned_left  = lane_aligned[5:0];
            assign lane_aligned_right = {sync_aligned, lane_aligned[11:6]};
            assign lane_retrain_left  = lane_retrain[5:0];
            assign lane_retrain_right = {sync_retrain, lane_retrain[11:6]};
            assign lane_taps_left     = lane_taps[41:0];
            assign lane_taps_right    = {sync_tap, lane_taps[83:42]};

            // track buffer and framer, right side
            // Start each frame 11 link cycles early, which is the pin-to-pin delay of
            // the sync lane receiver and the track lane serializer, so the frame
            // leaves the pins LATENCY cycles after the trailer ended at the pins.
            wire        frame_word_valid, frame_word_last;
            wire [63:0] frame_word;

            track_link #(
                .PIN_OFFSET(11)
            ) tracks (
                .clk_core        (clk_core),
                .rst_core        (rst_tracks_core),
                .result_write    (result_write),
                .result_data     (result_data),
                .result_last     (result_last),
                .clk_edge        (eclk_right),
                .clk_link        (clk_link_right),
                .rst_link        (rst_tracks_link),
                .tick            (tick_right),
                .tick_event      (tick_event_right),
                .period_position (period_position),
                .phased          (phased),
                .status_valid    (sync_status_valid),
                .status_event    (sync_status_event),
                .status_error    (sync_status_error),
                .cfg_latency     (cfg_latency),
                .track_lane      (track_lane),
                .frame_start     (),
                .reset_frame     (),
                .late_frame      (),
                .reset_frames    (),
                .late_frames     (),
                .frame_sent      (frame_sent),
                .frame_flags     (frame_flags),
                .frame_word_valid (frame_word_valid),
                .frame_word       (frame_word),
                .frame_word_last  (frame_word_last)
            );

            // spy capture of the layer words and the frames
            wire rst_spy_core, rst_spy_link;

            reset_copy spy_core_reset (.clk (clk_core),       .rst_in (rst_core),       .rst (rst_spy_core));
            reset_copy spy_link_reset (.clk (clk_link_right), .rst_in (rst_link_right), .rst (rst_spy_link));

            spy_unit #(
                .INIT_CYCLES (SPY_INIT_CYCLES)
            ) spy (
                .clk_host         (clk_host),
                .rst_host         (rst_host),
                .spy_valid        (spy_valid),
                .spy_write        (spy_write),
                .spy_address      (spy_address),
                .spy_write_data   (spy_write_data),
                .spy_ready        (spy_ready),
                .spy_read_data    (spy_read_data),
                .spy_status       (spy_status),
                .clk_core         (clk_core),
                .rst_core         (rst_spy_core),
                .layer_read       (layer_read),
                .layer_data       (layer_data),
                .clk_link         (clk_link_right),
                .rst_link         (rst_spy_link),
                .frame_word_valid (frame_word_valid),
                .frame_word       (frame_word),
                .frame_word_last  (frame_word_last),
                .clk_sdram        (clk_sdram),
                .clk_sdram_pin    (clk_sdram_pin),
                .rst_sdram        (rst_sdram),
                .sdram_clk        (sdram_clk),
                .sdram_a          (sdram_a),
                .sdram_ba         (sdram_ba),
                .sdram_ras_n      (sdram_ras_n),
                .sdram_cas_n      (sdram_cas_n),
                .sdram_we_n       (sdram_we_n),
                .sdram_dqm        (sdram_dqm),
                .sdram_dq         (sdram_dq)
            );

            /* verilator lint_on PINCONNECTEMPTY */
        end else begin : no_datapath
            assign phased             = 1'b0;
            assign self_phasing       = 1'b0;
            assign frame_sent         = 1'b0;
            assign frame_flags        = 18'd0;
            assign lane_aligned_left  = 6'd0;
            assign lane_retrain_left  = 6'd0;
            assign lane_taps_left     = 42'd0;
            assign lane_aligned_right = 7'd0;
            assign lane_retrain_right = 7'd0;
            assign lane_taps_right    = 49'd0;
            assign track_lane         = 2'b00;
            assign spy_ready          = 1'b0;
            assign spy_read_data      = 32'd0;
            assign spy_status         = 2'd3;

            // SDRAM idle: NOP command, data released, clock running on the shifted copy
            ODDRX1F sdram_clock_out (
                .SCLK (clk_sdram_pin),
                .RST  (1'b0),
                .D0   (1'b1),
                .D1   (1'b0),
                .Q    (sdram_clk)
            );

            assign sdram_a     = 12'd0;
            assign sdram_ba    = 2'd0;
            assign sdram_ras_n = 1'b1;
            assign sdram_cas_n = 1'b1;
            assign sdram_we_n  = 1'b1;
            assign sdram_dqm   = 1'b1;
            assign sdram_dq    = 32'bz;

            /* verilator lint_off UNUSEDSIGNAL */
            wire unused = ^{stub_lane, sync_lane, eclk_left, eclk_right, cfg_chi2_cut_6, cfg_chi2_cut_5,
                            cfg_dup_share, cfg_skew_window_left, cfg_skew_window_right, cfg_latency,
                            bank_write, const_write, bank_address, const_address, bank_data, const_data,
                            phase_command, spy_valid, spy_write, spy_address, spy_write_data, clk_sdram,
                            rst_sdram, clk_core, rst_core, rst_link_left, clk_link_left, sdram_dq};
            /* verilator lint_on UNUSEDSIGNAL */
        end
    endgenerate

    // status pins
    assign status[0] = core_locked && link_locked && reference_present;
    assign status[1] = phased;

endmodule
