// Register file
`default_nettype none

module register_file #(
    parameter [15:0] VERSION        = 16'h0102,
    parameter        ACCESS_TIMEOUT = 128,
    parameter        OPERATIONAL    = 0
) (
    input  wire        clk_host,
    input  wire        rst_host,

    // host bus
    input  wire        bus_valid,
    input  wire        bus_master,
    input  wire        bus_write,
    input  wire [23:0] bus_address,
    input  wire [31:0] bus_write_data,
    output reg         bus_ready,
    output reg  [31:0] bus_read_data,
    output reg  [1:0]  bus_status,

    // clock and reset status, host domain
    input  wire        core_locked,
    input  wire        link_locked,
    input  wire        reference_present,
    output reg         core_reset_request,
    output reg         link_reset_request,
    output reg         phase_command,

    // core domain
    input  wire        clk_core,
    input  wire        rst_core,
    output wire [19:0] cfg_chi2_cut_6,
    output wire [19:0] cfg_chi2_cut_5,
    output wire [2:0]  cfg_dup_share,
    output reg         bank_write,
    output reg  [13:0] bank_address,
    output reg  [53:0] bank_data,
    output reg         const_write,
    output reg  [13:0] const_address,
    output reg  [17:0] const_data,

    // link_left domain
    input  wire        clk_link_left,
    input  wire        rst_link_left,
    output wire [5:0]  cfg_skew_window_left,
    input  wire [5:0]  lane_aligned_left,
    input  wire [5:0]  lane_retrain_left,
    input  wire [41:0] lane_taps_left,

    // link_right domain
    input  wire        clk_link_right,
    input  wire        rst_link_right,
    output wire [5:0]  cfg_skew_window_right,
    output wire [11:0] cfg_latency,
    input  wire [6:0]  lane_aligned_right,
    input  wire [6:0]  lane_retrain_right,
    input  wire [48:0] lane_taps_right,
    input  wire        phased,
    input  wire        self_phasing,
    input  wire        frame_sent,
    input  wire [17:0] frame_flags,

    // flash and boot registers, host domain
    output reg         flash_valid,
    output reg         flash_write,
    output reg  [23:0] flash_address,
    output reg  [31:0] flash_write_data,
    input  wire        flash_ready,
    input  wire [31:0] flash_read_data,
    input  wire [1:0]  flash_status,

    // host port registers
    output reg         port_valid,
    output reg         port_write,
    output reg  [23:0] port_address,
    output reg  [31:0] port_write_data,
    input  wire        port_ready,
    input  wire [31:0] port_read_data,
    input  wire [1:0]  port_status,

    // spy registers and window, host side of the spy unit
    output reg         spy_valid,
    output reg         spy_write,
    output reg  [23:0] spy_address,
    output reg  [31:0] spy_write_data,
    input  wire        spy_ready,
    input  wire [31:0] spy_read_data,
    input  wire [1:0]  spy_status
);

    localparam [31:0] ID = 32'h4C31_5446;

    localparam STATUS_OK          = 2'd0;
    localparam STATUS_DOWN        = 2'd1;
    localparam STATUS_TIMEOUT     = 2'd2;
    localparam STATUS_BAD_ADDRESS = 2'd3;

    localparam RESET_PULSE = 16;

    // A window write waits this long for the crossing to finish the previous write, and the
    // crossing's own timeout is what is left of ACCESS_TIMEOUT, so no access takes longer.
    localparam       CROSSING_WAIT    = 24;
    localparam [7:0] CROSSING_TIMEOUT = ACCESS_TIMEOUT - CROSSING_WAIT - 4;

    // configuration registers
    reg [11:0] latency;
    reg [19:0] chi2_cut_6;
    reg [19:0] chi2_cut_5;
    reg [2:0]  dup_share;
    reg [5:0]  skew_window;
    reg [31:0] scratch;
    reg        config_toggle;
    reg [31:0] bank_low_host;
    reg [31:0] bank_low_loader;

    // Set the configuration at configuration time only, so a host reset keeps it.
    initial begin
        latency       = 12'd813;
        chi2_cut_6    = 20'd2048;
        chi2_cut_5    = 20'd1536;
        dup_share     = 3'd3;
        skew_window   = 6'd16;
        scratch       = 32'd0;
        config_toggle = 1'b0;
    end

    // counters: frames and flags, self-phasings, lane errors, lane retrains
    localparam COUNTERS = 33;
    wire [COUNTERS-1:0] count_pulse;
    reg         clear_counters;
    reg         self_phased;
    reg         counter_reading;
    reg  [1:0]  counter_step;
    reg         counter_zero;
    reg  [4:0]  counter_pending;
    reg  [4:0]  counter_flight;
    reg  [5:0]  counter_extra;
    reg  [31:0] counter_data;
    wire [32:0] counter_total;

    initial self_phased = 1'b0;

    // access state
    reg         busy;
    reg         waiting;
    reg [7:0]   access_timer;
    reg         crossing_start;
    reg [68:0]  crossing_data;
    wire        crossing_idle;
    wire        crossing_down;
    wire        crossing_done;
    wire [1:0]  crossing_status;
    wire        crossing_write;
    wire [68:0] crossing_word;
    reg         forwarding;
    reg [4:0]   core_reset_count;
    reg [4:0]   link_reset_count;

    // status inputs
    wire [6:0]  aligned_right_host;
    wire [5:0]  aligned_left_host;
    wire        phased_host;
    wire [48:0] taps_right_host;
    wire [41:0] taps_left_host;

    sync_bit #(.WIDTH(14)) status_sync (
        .clk (clk_host),
        .in  ({phased, lane_aligned_right, lane_aligned_left}),
        .out ({phased_host, aligned_right_host, aligned_left_host})
    );

    // Take the taps bit by bit, because LANE_TAPS is a snapshot and may show a tap in mid-move.
    sync_bit #(.WIDTH(91)) taps_sync (
        .clk (clk_host),
        .in  ({lane_taps_right, lane_taps_left}),
        .out ({taps_right_host, taps_left_host})
    );

    wire [90:0] taps_host    = {taps_right_host, taps_left_host};
    wire [12:0] aligned_host = {aligned_right_host, aligned_left_host};

    // Take the address one cycle after the arbiter, in registers beside the
    // decoders, because the arbiter's address register cannot reach the
    // memory-window writes within one host cycle. The arbiter holds the
    // address while bus_valid is high, and an access that has just ended
    // leaves valid_held low for one cycle, so a new address is always held.
    reg  [23:0] address_held;
    reg         valid_held;
    always @(posedge clk_host) begin
        address_held <= bus_address;
        valid_held   <= bus_valid && !bus_ready && !rst_host;
    end

    // decode
    wire [23:0] address = address_held;
    wire        counter_clash;
    wire        take = bus_valid && valid_held && !bus_ready && !busy && !counter_reading && !counter_clash;
    wire        datapath = OPERATIONAL != 0;
    wire        to_flash = address >= 24'h000300 && address <= 24'h0004FC;
    wire        to_port  = address >= 24'h000500 && address <= 24'h0005FC;
    wire        to_spy   = datapath && ((address >= 24'h000200 && address <= 24'h0002FC)
                                        || address[23:20] == 4'h3);
    wire        in_bank  = datapath && address[23:20] == 4'h1 && address[19:3] < 17'd14336;
    wire        in_const = datapath && address[23:20] == 4'h2 && address[19:16] == 4'h0;
    wire [5:0]  word_index = address[7:2];
    wire        is_counter = (address >= 24'h000044 && address <= 24'h000060)
                          || (address >= 24'h000080 && address <= 24'h0000AC)
                          || (address >= 24'h0000C0 && address <= 24'h0000F0);
    wire [5:0]  counter_index = word_index >= 6'd48 ? word_index - 6'd28
                              : word_index >= 6'd32 ? word_index - 6'd24 : word_index - 6'd17;
    wire        is_tap = address >= 24'h000100 && address <= 24'h000130;
    wire [3:0]  tap_index = address[5:2];
    wire        counter_hit = datapath && !bus_write && is_counter && address[1:0] == 2'b00;
    wire        counter_read = take && counter_hit;

    reg  [31:0] read_value;
    reg         read_valid;

    always @(*) begin
        read_valid = 1'b1;
        read_value = 32'd0;
        case (address)
            24'h000000: read_value = ID;
            24'h000004: read_value = {datapath, 15'd0, VERSION};
            24'h00000C: read_value = {26'd0, datapath, self_phased, reference_present, link_locked,
                                      core_locked, phased_host};
            24'h000010: begin read_value = {20'd0, latency};     read_valid = datapath; end
            24'h000014: begin read_value = {12'd0, chi2_cut_6};  read_valid = datapath; end
            24'h000018: begin read_value = {12'd0, chi2_cut_5};  read_valid = datapath; end
            24'h00001C: begin read_value = {29'd0, dup_share};   read_valid = datapath; end
            24'h000020: begin read_value = {26'd0, skew_window}; read_valid = datapath; end
            24'h000024: read_value = scratch;
            24'h000040: begin read_value = {19'd0, aligned_host}; read_valid = datapath; end
            default: begin
                if (!datapath)
                    read_valid = 1'b0;
                else if (is_tap && address[1:0] == 2'b00)
                    read_value = {23'd0, aligned_host[tap_index], 1'b0, taps_host[7 * tap_index +: 7]};
                else
                    read_valid = 1'b0;
            end
        endcase
    end

    // Complete every access with a status, host registers at once and memory writes through the crossing
    always @(posedge clk_host) begin
        bus_ready       <= 1'b0;
        crossing_start  <= 1'b0;
        counter_step    <= counter_reading ? counter_step + 2'd1 : 2'd0;
        phase_command   <= 1'b0;
        clear_counters  <= 1'b0;

        if (core_reset_count != 5'd0)
            core_reset_count <= core_reset_count - 5'd1;
        if (link_reset_count != 5'd0)
            link_reset_count <= link_reset_count - 5'd1;
        core_reset_request <= core_reset_count != 5'd0;
        link_reset_request <= link_reset_count != 5'd0;

        if (rst_host) begin
            forwarding         <= 1'b0;
            flash_valid        <= 1'b0;
            port_valid         <= 1'b0;
            spy_valid          <= 1'b0;
            busy               <= 1'b0;
            waiting            <= 1'b0;
            access_timer       <= 8'd0;
            bank_low_host      <= 32'd0;
            bank_low_loader    <= 32'd0;
            core_reset_count   <= 5'd0;
            link_reset_count   <= 5'd0;
            core_reset_request <= 1'b0;
            link_reset_request <= 1'b0;
            counter_reading    <= 1'b0;
            bus_status         <= STATUS_OK;
            bus_read_data      <= 32'd0;
        end else if (forwarding) begin
            // Wait for the unit's answer. The units answer well inside the timeout, so a late
            // answer after status 2 cannot happen.
            access_timer <= access_timer + 8'd1;
            if ((flash_valid && flash_ready) || (port_valid && port_ready) || (spy_valid && spy_ready)) begin
                forwarding    <= 1'b0;
                flash_valid   <= 1'b0;
                port_valid    <= 1'b0;
                spy_valid     <= 1'b0;
                bus_ready     <= 1'b1;
                bus_read_data <= flash_valid ? flash_read_data : port_valid ? port_read_data : spy_read_data;
                bus_status    <= flash_valid ? flash_status : port_valid ? port_status : spy_status;
            end else if (access_timer == ACCESS_TIMEOUT - 1) begin
                forwarding  <= 1'b0;
                flash_valid <= 1'b0;
                port_valid  <= 1'b0;
                spy_valid   <= 1'b0;
                bus_ready   <= 1'b1;
                bus_status  <= STATUS_TIMEOUT;
            end
        end else if (busy && !waiting) begin
            access_timer <= access_timer + 8'd1;
            if (crossing_down) begin
                busy       <= 1'b0;
                bus_ready  <= 1'b1;
                bus_status <= STATUS_DOWN;
            end else if (crossing_idle) begin
                crossing_start <= 1'b1;
                waiting        <= 1'b1;
            end else if (access_timer == CROSSING_WAIT - 1) begin
                busy       <= 1'b0;
                bus_ready  <= 1'b1;
                bus_status <= STATUS_TIMEOUT;
            end
        end else if (busy) begin
            // the crossing ends every request it starts within its own timeout
            if (crossing_done) begin
                busy       <= 1'b0;
                waiting    <= 1'b0;
                bus_ready  <= 1'b1;
                bus_status <= crossing_status;
            end
        end else if (counter_reading) begin
            // the counter leaves the EBR and its output register three cycles after the take
            if (counter_step == 2'd2) begin
                counter_reading <= 1'b0;
                bus_ready       <= 1'b1;
                bus_status      <= STATUS_OK;
                bus_read_data   <= counter_total[32] ? 32'hFFFF_FFFF : counter_total[31:0];
            end
        end else if (counter_read) begin
            counter_reading <= 1'b1;
        end else if (take && (to_flash || to_port || to_spy)) begin
            // hand the access to its unit
            forwarding       <= 1'b1;
            access_timer     <= 8'd0;
            flash_valid      <= to_flash;
            port_valid       <= to_port;
            spy_valid        <= to_spy;
            flash_write      <= bus_write;
            port_write       <= bus_write;
            spy_write        <= bus_write;
            flash_address    <= address;
            port_address     <= address;
            spy_address      <= address;
            flash_write_data <= bus_write_data;
            port_write_data  <= bus_write_data;
            spy_write_data   <= bus_write_data;
        end else if (take) begin
            bus_read_data <= 32'd0;
            bus_status    <= STATUS_OK;
            bus_ready     <= 1'b1;
            if (!bus_write) begin
                if (read_valid)
                    bus_read_data <= read_value;
                else
                    bus_status <= STATUS_BAD_ADDRESS;
            end else begin
                case (datapath || address == 24'h000024 ? address : 24'hFFFFFC)
                    24'h000008: begin
                        phase_command  <= bus_write_data[0] || bus_write_data[1];
                        clear_counters <= bus_write_data[2];
                        if (bus_write_data[3])
                            core_reset_count <= RESET_PULSE;
                        if (bus_write_data[4])
                            link_reset_count <= RESET_PULSE;
                    end
                    24'h000010: begin latency     <= bus_write_data[11:0]; config_toggle <= !config_toggle; end
                    24'h000014: begin chi2_cut_6  <= bus_write_data[19:0]; config_toggle <= !config_toggle; end
                    24'h000018: begin chi2_cut_5  <= bus_write_data[19:0]; config_toggle <= !config_toggle; end
                    24'h00001C: begin dup_share   <= bus_write_data[2:0];  config_toggle <= !config_toggle; end
                    24'h000020: begin skew_window <= bus_write_data[5:0];  config_toggle <= !config_toggle; end
                    24'h000024: scratch <= bus_write_data;
                    default: begin
                        // hold the low half per master
                        if (in_bank && !address[2] && address[1:0] == 2'b00) begin
                            if (bus_master)
                                bank_low_loader <= bus_write_data;
                            else
                                bank_low_host <= bus_write_data;
                        end else if ((in_bank && address[2] && address[1:0] == 2'b00)
                                     || (in_const && address[1:0] == 2'b00)) begin
                            // memory write: hand the word to the crossing
                            bus_ready     <= 1'b0;
                            busy          <= 1'b1;
                            access_timer  <= 8'd0;
                            crossing_data <= in_bank ? {1'b0, address[16:3], bus_write_data[21:0],
                                                        bus_master ? bank_low_loader : bank_low_host}
                                                     : {1'b1, address[15:2], 36'd0, bus_write_data[17:0]};
                        end else begin
                            bus_status <= STATUS_BAD_ADDRESS;
                        end
                    end
                endcase
            end
        end
    end

    write_crossing #(.WIDTH(69), .TIMEOUT(CROSSING_TIMEOUT)) memory_crossing (
        .clk_host    (clk_host),
        .rst_host    (rst_host),
        .start       (crossing_start),
        .data        (crossing_data),
        .idle        (crossing_idle),
        .unit_down   (crossing_down),
        .done        (crossing_done),
        .done_status (crossing_status),
        .clk_core    (clk_core),
        .rst_core    (rst_core),
        .write_core  (crossing_write),
        .data_core   (crossing_word)
    );

    // Split the crossing word into the two memory ports
    always @(posedge clk_core) begin
        bank_write    <= crossing_write && !crossing_word[68] && !rst_core;
        const_write   <= crossing_write && crossing_word[68] && !rst_core;
        bank_address  <= crossing_word[67:54];
        bank_data     <= crossing_word[53:0];
        const_address <= crossing_word[67:54];
        const_data    <= crossing_word[17:0];
    end

    // configuration crossings
    config_sync #(.WIDTH(43)) core_config (
        .clk_target    (clk_core),
        .rst_target    (rst_core),
        .value_source  ({chi2_cut_6, chi2_cut_5, dup_share}),
        .toggle_source (config_toggle),
        .value_target  ({cfg_chi2_cut_6, cfg_chi2_cut_5, cfg_dup_share})
    );

    config_sync #(.WIDTH(6)) left_config (
        .clk_target    (clk_link_left),
        .rst_target    (rst_link_left),
        .value_source  (skew_window),
        .toggle_source (config_toggle),
        .value_target  (cfg_skew_window_left)
    );

    config_sync #(.WIDTH(18)) right_config (
        .clk_target    (clk_link_right),
        .rst_target    (rst_link_right),
        .value_source  ({latency, skew_window}),
        .toggle_source (config_toggle),
        .value_target  ({cfg_latency, cfg_skew_window_right})
    );

    // Count frames and their header flags (bits 41:24 of the header) in link_right.
    wire [18:0] frame_pulse = {frame_flags[11:0], frame_flags[13], frame_flags[14], frame_flags[12],
                               frame_flags[17], frame_flags[16], frame_flags[15], 1'b1}
                            & {19{frame_sent}};

    // pulses into the host domain
    pulse_sync #(.WIDTH(6)) left_events (
        .clk_source   (clk_link_left),
        .rst_source   (rst_link_left),
        .pulse_source (lane_retrain_left),
        .clk_target   (clk_host),
        .rst_target   (rst_host),
        .pulse_target (count_pulse[25:20])
    );

    pulse_sync #(.WIDTH(27)) right_events (
        .clk_source   (clk_link_right),
        .rst_source   (rst_link_right),
        .pulse_source ({lane_retrain_right, frame_pulse[18:7], self_phasing, frame_pulse[6:0]}),
        .clk_target   (clk_host),
        .rst_target   (rst_host),
        .pulse_target ({count_pulse[32:26], count_pulse[19:0]})
    );

    // Set SELF_PHASED when the counter phases itself, clear it on RUN_START or REPHASE.
    always @(posedge clk_host) begin
        if (phase_command)
            self_phased <= 1'b0;
        else if (count_pulse[7])
            self_phased <= 1'b1;
    end

    // Keep the counters in one block RAM and add the pulses of each counter in turn. A pulse
    // waits in the counter's pending count for at most one sweep of 66 cycles (33 counters,
    // every other cycle taken by a host read), and pulse_sync passes at most one pulse in
    // three cycles, so five bits never overflow.
    (* ram_style = "block", no_rw_check *)
    reg  [31:0]         counter_ram [0:63];
    reg  [31:0]         counter_q;
    reg  [4:0]          pending [0:COUNTERS-1];
    reg  [COUNTERS-1:0] counter_valid;
    reg  [5:0]          sweep;
    reg  [5:0]          fetch_index, update_index;
    reg  [4:0]          fetch_amount, update_amount;
    reg                 fetch_base, update_base;
    reg                 fetch_write, update_write;
    reg                 counter_lookup;
    reg  [5:0]          lookup_index;

    initial sweep = 6'd0;

    wire [5:0]  ram_address = counter_lookup ? lookup_index : sweep;
    wire [32:0] update_sum = {1'b0, update_base ? counter_data : 32'd0} + {28'd0, update_amount};

    // A host read adds the pulses still pending and in the fetch stage, so it counts every
    // pulse that arrived before it, as a plain counter would.
    assign counter_total = {1'b0, counter_zero ? 32'd0 : counter_data} + {27'd0, counter_extra};

    // Hold a host read for a cycle when its counter will be written in the lookup cycle,
    // because the two ports of the EBR must not meet on one address.
    assign counter_clash = counter_hit && fetch_write && fetch_index == counter_index;

    // Read for the host or the sweep, register the EBR output, write back the sum saturating
    always @(posedge clk_host) begin
        counter_q    <= counter_ram[ram_address];
        counter_data <= counter_q;
        if (update_write)
            counter_ram[update_index] <= update_sum[32] ? 32'hFFFF_FFFF : update_sum[31:0];
    end

    // Step the sweep, a clear wins over a pulse and over a sum in flight
    integer i;
    always @(posedge clk_host) begin
        // Look a host read up a cycle after its take and add its counts a cycle later, so that
        // every select comes from a register.
        counter_lookup <= counter_read;
        lookup_index   <= counter_index;
        if (counter_lookup) begin
            counter_zero    <= !counter_valid[lookup_index];
            counter_pending <= pending[lookup_index];
            counter_flight  <= fetch_write && fetch_index == lookup_index ? fetch_amount : 5'd0;
        end
        counter_extra <= {1'b0, counter_pending} + {1'b0, counter_flight};

        fetch_index   <= sweep;
        fetch_amount  <= pending[sweep];
        fetch_base    <= counter_valid[sweep];
        fetch_write   <= !counter_lookup && !rst_host && !clear_counters;
        update_index  <= fetch_index;
        update_amount <= fetch_amount;
        update_base   <= fetch_base;
        update_write  <= fetch_write && !rst_host && !clear_counters;
        if (!counter_lookup)
            sweep <= sweep == COUNTERS - 1 ? 6'd0 : sweep + 6'd1;

        if (rst_host || clear_counters)
            counter_valid <= {COUNTERS{1'b0}};
        else if (update_write)
            counter_valid[update_index] <= 1'b1;

        for (i = 0; i < COUNTERS; i = i + 1) begin
            if (rst_host || clear_counters)
                pending[i] <= 5'd0;
            else if (!counter_lookup && sweep == i[5:0])
                pending[i] <= {4'd0, count_pulse[i]};
            else
                pending[i] <= pending[i] + {4'd0, count_pulse[i]};
        end
    end

endmodule
