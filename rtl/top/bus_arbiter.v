// Register bus arbiter
`default_nettype none

module bus_arbiter (
    input  wire        clk,
    input  wire        rst,

    // host port
    input  wire        host_bus_valid,
    input  wire        host_bus_write,
    input  wire [23:0] host_bus_address,
    input  wire [31:0] host_bus_write_data,
    output reg         host_bus_ready,
    output reg  [31:0] host_bus_read_data,
    output reg  [1:0]  host_bus_status,

    // flash loader
    input  wire        loader_bus_valid,
    input  wire        loader_bus_write,
    input  wire [23:0] loader_bus_address,
    input  wire [31:0] loader_bus_write_data,
    output reg         loader_bus_ready,
    output reg  [31:0] loader_bus_read_data,
    output reg  [1:0]  loader_bus_status,

    // register file
    output reg         bus_valid,
    output wire        bus_master,
    output reg         bus_write,
    output reg  [23:0] bus_address,
    output reg  [31:0] bus_write_data,
    input  wire        bus_ready,
    input  wire [31:0] bus_read_data,
    input  wire [1:0]  bus_status
);

    reg granted;
    reg owner;
    reg last_owner;

    // master of the access, 1 for the loader
    assign bus_master = owner;

    // The register file takes an access one cycle after bus_ready at the earliest, so the
    // registered valid drops in time and no access is taken twice.
    always @(posedge clk) begin
        host_bus_ready   <= 1'b0;
        loader_bus_ready <= 1'b0;

        if (rst) begin
            granted    <= 1'b0;
            owner      <= 1'b0;
            last_owner <= 1'b1;
            bus_valid  <= 1'b0;
        end else if (granted) begin
            if (bus_ready) begin
                granted    <= 1'b0;
                bus_valid  <= 1'b0;
                last_owner <= owner;
                if (owner) begin
                    loader_bus_ready     <= 1'b1;
                    loader_bus_read_data <= bus_read_data;
                    loader_bus_status    <= bus_status;
                end else begin
                    host_bus_ready     <= 1'b1;
                    host_bus_read_data <= bus_read_data;
                    host_bus_status    <= bus_status;
                end
            end
        end else if (!host_bus_ready && !loader_bus_ready) begin
            // grant in turn when both wait
            if (host_bus_valid && (!loader_bus_valid || last_owner)) begin
                granted        <= 1'b1;
                owner          <= 1'b0;
                bus_valid      <= 1'b1;
                bus_write      <= host_bus_write;
                bus_address    <= host_bus_address;
                bus_write_data <= host_bus_write_data;
            end else if (loader_bus_valid) begin
                granted        <= 1'b1;
                owner          <= 1'b1;
                bus_valid      <= 1'b1;
                bus_write      <= loader_bus_write;
                bus_address    <= loader_bus_address;
                bus_write_data <= loader_bus_write_data;
            end
        end
    end

endmodule
