// Header digest check of a C2HData PDU: CRC32C of stream bytes 0 to 23 against bytes 24 to 27.
module rds_crc32c_header (
    input  logic [223:0] header,    // stream bytes 0 to 27 of the first beat
    output logic [31:0]  syndrome   // zero when the header digest is right
);

    // CRC32C MATRIX
    // Each digest bit is an XOR of a fixed set of header bits and a constant from the initial value,
    // so the check is one balanced XOR tree per bit. The syndrome is registered before its OR tree.
    localparam logic [31:0] POLY = 32'h82F63B78;

    typedef logic [31:0][191:0] rows_t;

    function automatic logic [31:0] advance(input logic [31:0] state, input int bits);
        logic [31:0] value;
        value = state;
        for (int i = 0; i < bits; i++) begin
            value = value[0] ? ((value >> 1) ^ POLY) : (value >> 1);
        end
        return value;
    endfunction

    function automatic rows_t make_rows();
        rows_t       rows;
        logic [31:0] column;
        rows = '0;
        for (int j = 0; j < 192; j++) begin
            column = advance(32'd1 << (j % 8), 8 * (24 - j / 8));
            for (int o = 0; o < 32; o++) begin
                rows[o][j] = column[o];
            end
        end
        return rows;
    endfunction

    localparam rows_t       ROWS = make_rows();
    localparam logic [31:0] SEED = advance(32'hFFFFFFFF, 192) ^ 32'hFFFFFFFF;

    // DIGEST AGAINST HDGST
    logic [31:0] digest;

    for (genvar o = 0; o < 32; o++) begin : g_bit
        assign digest[o] = SEED[o] ^ (^(header[191:0] & ROWS[o]));
    end

    assign syndrome = digest ^ header[223:192];

endmodule
