// TRELLIS_IO pad buffer for the netlist smoke test
`default_nettype none

// Yosys' own model tests T against z, which Verilator cannot build, so this
// one drives the pad from T alone.
module TRELLIS_IO (
    inout  wire B,
    input  wire I,
    input  wire T,
    output wire O
);
    parameter DIR = "INPUT";

    generate
        if (DIR == "INPUT") begin : input_pad
            assign O = B;
        end else if (DIR == "OUTPUT") begin : output_pad
            assign B = T ? 1'bz : I;
            assign O = 1'b0;
        end else begin : bidirectional_pad
            assign B = T ? 1'bz : I;
            assign O = B;
        end
    endgenerate

endmodule
