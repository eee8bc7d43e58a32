// CRC-32 byte step
`default_nettype none

module crc32_byte (
    input  wire [31:0] crc_in,
    input  wire [7:0]  data,
    output reg  [31:0] crc_out
);

    integer i;

    // Shift the byte in LSB first on the reflected polynomial, as Ethernet and zlib do
    always @(*) begin
        crc_out = crc_in ^ {24'd0, data};
        for (i = 0; i < 8; i = i + 1)
            crc_out = crc_out[0] ? (crc_out >> 1) ^ 32'hEDB8_8320 : crc_out >> 1;
    end

endmodule
