// Data digest check of a C2HData PDU, 32 stream bytes a cycle.
module rds_crc32c_data (
    input  logic         clk,
    input  logic         rst_n,

    // BEAT, STAGE 1
    input  logic         beat_valid,
    input  logic         beat_first,       // holds header bytes in lanes 0 to 27
    input  logic         beat_last,        // holds the last digest byte
    input  logic [31:0]  beat_lanes,       // lanes from stream byte 28 to PLEN - 1
    input  logic [4:0]   beat_last_lane,   // (PLEN - 1) mod 32
    input  logic [255:0] beat_data,

    // RESULT, STAGE 3
    output logic         check_valid,
    output logic         check_error
);

    // METHOD
    // The CRC runs over the data bytes and the digest behind them, stream bytes 28 to PLEN - 1.
    // A correct digest leaves the fixed residue in the CRC register. Lanes 0 to 27 of the first
    // beat are zeroed and the seed is the state that four zero bytes would have reached, so they
    // have no effect. Lanes past the last digest byte are zeroed too, which advances the register
    // by z zero bytes, so the residue is compared after the same advance, a table of 32 constants.
    localparam logic [31:0] POLY    = 32'h82F63B78;
    localparam logic [31:0] RESIDUE = 32'hB798B438;

    typedef logic [31:0][255:0] data_rows_t;
    typedef logic [31:0][31:0]  state_rows_t;

    function automatic logic [31:0] advance(input logic [31:0] state, input int bits);
        logic [31:0] value;
        value = state;
        for (int i = 0; i < bits; i++) begin
            value = value[0] ? ((value >> 1) ^ POLY) : (value >> 1);
        end
        return value;
    endfunction

    function automatic data_rows_t make_data_rows();
        data_rows_t  rows;
        logic [31:0] column;
        rows = '0;
        for (int j = 0; j < 256; j++) begin
            column = advance(32'd1 << (j % 8), 8 * (32 - j / 8));
            for (int o = 0; o < 32; o++) begin
                rows[o][j] = column[o];
            end
        end
        return rows;
    endfunction

    function automatic state_rows_t make_state_rows();
        state_rows_t rows;
        logic [31:0] column;
        rows = '0;
        for (int j = 0; j < 32; j++) begin
            column = advance(32'd1 << j, 256);
            for (int o = 0; o < 32; o++) begin
                rows[o][j] = column[o];
            end
        end
        return rows;
    endfunction

    function automatic state_rows_t make_residues();
        state_rows_t table_value;
        for (int z = 0; z < 32; z++) begin
            table_value[z] = advance(RESIDUE, 8 * z);
        end
        return table_value;
    endfunction

    localparam data_rows_t  DATA_ROWS  = make_data_rows();
    localparam state_rows_t STATE_ROWS = make_state_rows();
    localparam state_rows_t RESIDUES   = make_residues();
    localparam logic [31:0] SEED       = advance(32'hFFFFFFFF, 32);

    // STAGE 1: LANE MASK AND DATA TERM
    logic [255:0] masked;
    logic [31:0]  term;

    for (genvar i = 0; i < 32; i++) begin : g_lane
        assign masked[8*i +: 8] = beat_data[8*i +: 8] & {8{beat_lanes[i]}};
    end

    for (genvar o = 0; o < 32; o++) begin : g_term
        assign term[o] = ^(masked & DATA_ROWS[o]);
    end

    logic        s2_valid;
    logic        s2_first;
    logic        s2_last;
    logic [4:0]  s2_zeros;
    logic [31:0] s2_term;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
        end else begin
            s2_valid <= beat_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (beat_valid) begin
            s2_first <= beat_first;
            s2_last  <= beat_last;
            s2_zeros <= 5'd31 - beat_last_lane;
            s2_term  <= term;
        end
    end

    // STAGE 2: STATE UPDATE
    logic [31:0] state;
    logic [31:0] carried;
    logic [31:0] residue_q;
    logic        s3_check;

    for (genvar o = 0; o < 32; o++) begin : g_state
        assign carried[o] = ^(state & STATE_ROWS[o]);
    end

    always_ff @(posedge clk) begin
        if (s2_valid) begin
            state     <= (s2_first ? SEED : carried) ^ s2_term;
            residue_q <= RESIDUES[s2_zeros];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s3_check <= 1'b0;
        end else begin
            s3_check <= s2_valid & s2_last;
        end
    end

    // STAGE 3: COMPARE
    assign check_valid = s3_check;
    assign check_error = |(state ^ residue_q);

endmodule
