// Floorplan script test design
module floorplan_part (
    input  wire       clk,
    input  wire [7:0] a,
    input  wire [7:0] b,
    output reg  [15:0] q
);
    always @(posedge clk)
        q <= a * b;
endmodule

module floorplan_top (
    input  wire       clk,
    input  wire [7:0] a,
    input  wire [7:0] b,
    output wire [15:0] q
);
    floorplan_part datapath (.clk(clk), .a(a), .b(b), .q(q));
endmodule
