// Crossing checker test design with two launch clocks
`default_nettype none

module mixed_launch (
    input  wire clk_a,
    input  wire clk_b,
    input  wire clk_c,
    input  wire in_a,
    input  wire in_b,
    output wire result
);

    // launch registers
    reg word_a, word_b;

    always @(posedge clk_a)
        word_a <= in_a;

    always @(posedge clk_b)
        word_b <= in_b;

    // capture registers
    reg held_word, meta, settled;

    always @(posedge clk_c) begin
        held_word <= word_a ^ word_b;
`ifdef GATED_META
        meta      <= word_a | word_b;
`else
        meta      <= word_a;
`endif
        settled   <= meta;
    end

    assign result = held_word ^ settled;

endmodule
